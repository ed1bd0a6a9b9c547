module hist_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [95:0] smp_word,
    input  wire        smp_ping,
    output reg         pair_valid,
    output reg  [95:0] pair_word,
    output reg         pair_ping
);

    reg  [95:0] previous;
    reg  [95:0] pair_sum;
    reg  [12:0] total;
    integer     j;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            total = {smp_word[12*j+11], smp_word[12*j +: 12]} + {previous[12*j+11], previous[12*j +: 12]} + 13'd1;
            pair_sum[12*j +: 12] = total[12:1];
        end
    end

    // the sample before the first one after reset counts as zero
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 96'd0;
            pair_valid <= 1'b0;
            pair_ping <= 1'b0;
        end else begin
            pair_valid <= smp_valid;
            if (smp_valid) begin
                previous <= smp_word;
                pair_ping <= smp_ping;
            end
        end
    end

    always @(posedge clk) begin
        if (smp_valid)
            pair_word <= pair_sum;
    end

endmodule
