module corr_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         scan_in,
    output wire         scan_out,
    input  wire         clk_en,
    input  wire [95:0]  smp_in,
    input  wire [9:0]   tpl_in,
    input  wire [1:0]   ctl_in,
    output wire [95:0]  smp_out,
    output wire [9:0]   tpl_out,
    output wire [1:0]   ctl_out,
    output reg  [159:0] res_out,
    output reg          res_valid
);

    wire        gclk;
    reg  [95:0] smp_stage1;
    reg  [95:0] smp_stage2;
    reg  [9:0]  tpl_stage1;
    reg  [8:0]  tpl_stage2;
    reg  [1:0]  ctl_stage1;
    reg  [1:0]  ctl_stage2;
    reg  [159:0] acc;
    reg  [159:0] acc_next;
    reg  [3:0]  first;
    reg  [3:0]  last;
    reg  [3:0]  negate;
    integer     j;

    assign scan_out = 1'b0;

    clock_gate u_clock_gate (
        .clk(clk),
        .en(clk_en),
        .test_en(scan_en),
        .gclk(gclk)
    );

    // chain registers
    always @(posedge gclk) begin
        smp_stage1 <= smp_in;
        smp_stage2 <= smp_stage1;
    end

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tpl_stage1 <= 10'd0;
            tpl_stage2 <= 9'd0;
            ctl_stage1 <= 2'd0;
            ctl_stage2 <= 2'd0;
        end else begin
            tpl_stage1 <= tpl_in;
            tpl_stage2 <= tpl_stage1[9:1];
            ctl_stage1 <= ctl_in;
            ctl_stage2 <= ctl_stage1;
        end
    end

    assign smp_out = smp_stage2;
    assign tpl_out = {1'b0, tpl_stage2};
    assign ctl_out = ctl_stage2;

    // one copy of the controls for each channel, to keep their fan-out low
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            first <= 4'd0;
            last <= 4'd0;
            negate <= 4'd0;
        end else begin
            first <= {4{ctl_stage1[0]}};
            last <= {4{ctl_stage1[1]}};
            negate <= {4{tpl_stage1[0]}};
        end
    end

    // accumulate from the second stage
    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            acc_next[20*j +: 20] = (first[j/2] ? 20'd0 : acc[20*j +: 20]) + ({{8{smp_stage2[12*j+11]}}, smp_stage2[12*j +: 12]} ^ {20{negate[j/2]}}) + {19'd0, negate[j/2]};
        end
    end

    always @(posedge gclk) begin
        acc <= acc_next;
    end

    // result slot, zero outside it
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            res_out <= 160'd0;
            res_valid <= 1'b0;
        end else begin
            for (j = 0; j < 8; j = j + 1) begin
                res_out[20*j +: 20] <= last[j/2] ? acc_next[20*j +: 20] : 20'd0;
            end
            res_valid <= ctl_stage2[1];
        end
    end

endmodule
