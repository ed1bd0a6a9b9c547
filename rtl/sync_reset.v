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

    // the scan tester drives the reset straight from the pad
    assign rst_sync_n = (sync_q2 | test_mode) & rst_n;

endmodule
