module lane_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          clk_en = 1'b1;
    reg  [95:0]  smp_in = 96'd0;
    reg  [9:0]   tpl_in = 10'd0;
    reg  [1:0]   ctl_in = 2'd0;
    wire [95:0]  smp_out;
    wire [9:0]   tpl_out;
    wire [1:0]   ctl_out;
    wire [159:0] res_out;
    wire         res_valid;
    wire         scan_out;

    corr_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(1'b0),
        .scan_out(scan_out),
        .clk_en(clk_en),
        .smp_in(smp_in),
        .tpl_in(tpl_in),
        .ctl_in(ctl_in),
        .smp_out(smp_out),
        .tpl_out(tpl_out),
        .ctl_out(ctl_out),
        .res_out(res_out),
        .res_valid(res_valid)
    );

    real period_ns = 8.333;
    integer errors = 0;
    integer waited;

    always #(period_ns / 2.0) clk = ~clk;

    // watchdog
    initial begin
        #(period_ns * 2000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors = errors + 1;
            $display("MISS: %0.3f ns: %s", $realtime, what);
        end
    endtask

    // three passes of one chip each, with first and last set, so that the result register loads the word's
    // sums while the chain still carries the controls of the next ones
    task automatic one_chip_passes;
        @(negedge clk);
        smp_in = {8{12'sd300}};
        tpl_in = 10'd0;
        ctl_in = 2'b11;
        repeat (3) @(negedge clk);
        smp_in = 96'd0;
        ctl_in = 2'b00;
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.333;
        end

        // reset with the clock running
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        check(res_valid == 1'b0 && res_out == 160'd0, "result after reset with the clock running");

        // a result in flight, held by the clock gate in the cycle that shows it
        one_chip_passes();
        waited = 0;
        while (res_valid !== 1'b1 && waited < 20) begin
            @(negedge clk);
            waited = waited + 1;
        end
        check(res_valid === 1'b1, "result of a one-chip pass");
        check(res_out != 160'd0, "sums of a one-chip pass");
        clk_en = 1'b0;
        repeat (3) @(negedge clk);
        check(res_valid === 1'b1, "result held while the lane's clock is gated");
        check(ctl_out === 2'b11, "controls held in the chain while the lane's clock is gated");

        // reset while the clock is gated clears every register at once
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        check(res_valid === 1'b0, "res_valid in reset with the lane's clock gated");
        check(res_out === 160'd0, "res_out in reset with the lane's clock gated");
        check(ctl_out === 2'b00, "ctl_out in reset with the lane's clock gated");
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(res_valid === 1'b0, "res_valid after a reset with the lane's clock gated");
        check(res_out === 160'd0, "res_out after a reset with the lane's clock gated");
        check(ctl_out === 2'b00, "ctl_out after a reset with the lane's clock gated");

        // the clock back on, with nothing in flight
        clk_en = 1'b1;
        repeat (8) @(negedge clk);
        check(res_valid === 1'b0 && res_out === 160'd0, "no result after the clock returns");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d misses", errors);
        end
        $finish;
    end

endmodule
