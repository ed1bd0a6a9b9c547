module lane_reset_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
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

    localparam integer MAX_CYCLES = 20000;
    localparam integer TRIALS = 12;
    localparam integer MAX_CHIPS = 24;

    real    period_ns = 8.333;
    string  test = "cut_pass";
    integer errors = 0;
    integer cycle = 0;
    integer results = 0;
    reg [159:0] result = 160'd0;

    always #(period_ns / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > MAX_CYCLES) begin
            $display("BENCH FAIL: watchdog after %0d cycles", MAX_CYCLES);
            $finish;
        end
    end

    always @(negedge clk) begin
        if (res_valid === 1'b1) begin
            results = results + 1;
            result = res_out;
        end
    end

    task automatic check(input bit condition, input string what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("MISS: %0.3f ns: cycle %0d: %s", $realtime, cycle, what);
            end
        end
    endtask

    // inputs change on the falling edge, half a period from the edge that takes them
    task automatic drive(input [95:0] word, input [9:0] field, input [1:0] ctl, input bit enable);
        begin
            smp_in = word;
            tpl_in = field;
            ctl_in = ctl;
            clk_en = enable;
            @(negedge clk);
        end
    endtask

    // one pass cut by a reset, with or without a first of the next pass in the lane as the reset falls
    task automatic cut_pass(input bit gated, input bit first_in_lane, input integer leading, input integer trailing,
                            input [95:0] words [MAX_CHIPS], input [9:0] fields [MAX_CHIPS],
                            output [159:0] sums, output integer count);
        integer k;
        begin
            repeat (3) drive(96'd0, 10'd0, 2'b00, 1'b1);
            results = 0;

            // sums loaded by a first, then a word whose first reaches the lane's own copy
            for (k = 0; k < leading; k = k + 1) drive(words[k], fields[k], {1'b0, k == 0}, 1'b1);
            drive(words[leading], fields[leading], {1'b0, first_in_lane}, 1'b1);
            drive(words[leading + 1], fields[leading + 1], 2'b00, 1'b1);

            if (gated) begin
                drive(words[leading + 2], fields[leading + 2], 2'b11, 1'b0);
                #(period_ns / 4.0);
                rst_n = 1'b0;
                @(negedge clk);
                drive(words[leading + 3], fields[leading + 3], 2'b11, 1'b0);
                #(period_ns / 4.0);
                rst_n = 1'b1;
                @(negedge clk);
            end else begin
                #(period_ns / 4.0);
                rst_n = 1'b0;
                repeat (2) drive(words[leading + 2], fields[leading + 2], 2'b00, 1'b1);
                #(period_ns / 4.0);
                rst_n = 1'b1;
                @(negedge clk);
            end

            // the pass goes on without a first and ends with last
            for (k = 0; k < trailing; k = k + 1) drive(words[leading + 4 + k], fields[leading + 4 + k], {k == trailing - 1, 1'b0}, 1'b1);
            repeat (4) drive(96'd0, 10'd0, 2'b00, 1'b1);
            sums = result;
            count = results;
        end
    endtask

    // a reset clears the control bits at once, so a first taken before it can't act after it:
    // whatever the sums hold after a reset, they are the same whether a first was in the lane or not
    task automatic trial(input bit gated);
        reg [95:0]  words [MAX_CHIPS];
        reg [9:0]   fields [MAX_CHIPS];
        reg [159:0] sums_without;
        reg [159:0] sums_with;
        integer     count_without;
        integer     count_with;
        integer     leading;
        integer     trailing;
        string      clock;
        begin
            clock = gated ? "clock gated" : "clock running";
            for (int k = 0; k < MAX_CHIPS; k = k + 1) begin
                words[k] = {$urandom, $urandom, $urandom};
                fields[k] = $urandom;
            end
            leading = 1 + $urandom % 8;
            trailing = 1 + $urandom % 8;

            cut_pass(gated, 1'b0, leading, trailing, words, fields, sums_without, count_without);
            cut_pass(gated, 1'b1, leading, trailing, words, fields, sums_with, count_with);
            check(count_without == 1 && count_with == 1, $sformatf("%0d and %0d results after the cut pass, expected one each",
                                                                   count_without, count_with));
            check(sums_with === sums_without, $sformatf("res_out %h after a reset that met a first, %h without it (%s)",
                                                        sums_with, sums_without, clock));
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
        if (!$value$plusargs("test=%s", test)) test = "cut_pass";

        // reset with the clock running
        @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        @(negedge clk);

        if (test == "cut_pass") begin
            for (int n = 0; n < TRIALS; n = n + 1) begin
                trial(1'b1);
                trial(1'b0);
            end
        end else begin
            check(1'b0, {"unknown test ", test});
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d misses", errors);
            $error("lane reset bench failed");
        end
        $finish;
    end

endmodule
