module sync_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg sync_q1;
    reg sync_q2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q1 <= 1'b0;
            sync_q2 <= 1'b0;
        end else begin
            sync_q1 <= 1'b1;
            sync_q2 <= sync_q1;
        end
    end

    // the scan tester drives the reset straight from the pad; in functional mode the pad reaches the
    // registers only through the two synchroniser stages, which it clears at once
    sg13g2_mux2_2 u_bypass (
        .A0 (sync_q2),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_sync_n)
    );

endmodule
