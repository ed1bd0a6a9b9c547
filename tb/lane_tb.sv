module lane_tb;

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

    localparam integer MAX_CYCLES = 40000;
    localparam integer MAX_MISSES_SHOWN = 20;

    real    period_ns = 8.333;
    string  test = "stream";
    integer errors = 0;
    integer cycle = 0;
    integer last_cycle = 0;
    integer latency = 0;
    integer results = 0;
    reg     measure = 1'b0;
    reg     res_valid_before = 1'b0;

    always #(period_ns / 2.0) clk = ~clk;

    // reference model of the lane
    reg  [95:0]  word1 = 96'd0;
    reg  [95:0]  word2 = 96'd0;
    reg  [9:0]   field1 = 10'd0;
    reg  [9:0]   field2 = 10'd0;
    reg  [1:0]   ctl1 = 2'd0;
    reg  [1:0]   ctl2 = 2'd0;
    reg  [159:0] sums = 160'd0;
    reg  [159:0] result = 160'd0;
    reg          result_valid = 1'b0;
    reg          word1_known = 1'b0;
    reg          word2_known = 1'b0;
    reg          field1_known = 1'b0;
    reg          field2_known = 1'b0;
    reg          sums_known = 1'b0;
    reg          result_known = 1'b0;
    reg          live = 1'b0;

    function automatic [159:0] accumulate(input [159:0] base, input [95:0] word, input subtract);
        reg [19:0] component;
        begin
            for (int c = 0; c < 8; c = c + 1) begin
                component = {{8{word[12 * c + 11]}}, word[12 * c +: 12]};
                accumulate[20 * c +: 20] = base[20 * c +: 20] + (subtract ? -component : component);
            end
        end
    endfunction

    task automatic model_edge(input [95:0] word, input [9:0] field, input [1:0] ctl);
        reg [159:0] next_sums;
        reg         next_known;
        begin
            next_sums = accumulate(ctl2[0] ? 160'd0 : sums, word2, field2[0]);
            next_known = (ctl2[0] || sums_known) && word2_known && field2_known;
            result = ctl2[1] ? next_sums : 160'd0;
            result_valid = ctl2[1];
            result_known = !ctl2[1] || next_known;
            sums = next_sums;
            sums_known = next_known;
            word2 = word1;
            word2_known = word1_known;
            word1 = word;
            word1_known = 1'b1;
            field2 = field1;
            field2_known = field1_known;
            field1 = field;
            field1_known = 1'b1;
            ctl2 = ctl1;
            ctl1 = ctl;
        end
    endtask

    // the word, the template field and the sums have no reset value, so they are judged again once refilled
    task automatic model_reset;
        begin
            ctl1 = 2'd0;
            ctl2 = 2'd0;
            result = 160'd0;
            result_valid = 1'b0;
            result_known = 1'b1;
            word1_known = 1'b0;
            word2_known = 1'b0;
            field1_known = 1'b0;
            field2_known = 1'b0;
            sums_known = 1'b0;
            live = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > MAX_CYCLES) begin
            $display("BENCH FAIL: watchdog after %0d cycles", MAX_CYCLES);
            $finish;
        end
        if (rst_n && clk_en) begin
            if (ctl_in[1]) last_cycle = cycle;
            model_edge(smp_in, tpl_in, ctl_in);
        end
    end

    always @(negedge rst_n) model_reset();

    // comparison
    task automatic check(input bit condition, input string what);
        begin
            if (!condition) begin
                errors = errors + 1;
                if (errors <= MAX_MISSES_SHOWN) $display("MISS: %0.3f ns: cycle %0d: %s", $realtime, cycle, what);
            end
        end
    endtask

    task automatic compare;
        begin
            if (live) begin
                if (word2_known) check(smp_out === word2, $sformatf("smp_out %h, expected %h", smp_out, word2));
                if (field2_known) check(tpl_out === {1'b0, field2[9:1]}, $sformatf("tpl_out %h, expected %h", tpl_out, {1'b0, field2[9:1]}));
                check(ctl_out === ctl2, $sformatf("ctl_out %b, expected %b", ctl_out, ctl2));
                check(res_valid === result_valid, $sformatf("res_valid %b, expected %b", res_valid, result_valid));
                if (!result_valid) begin
                    check(res_out === 160'd0, $sformatf("res_out %h outside a result", res_out));
                end else if (result_known) begin
                    check(res_out === result, $sformatf("res_out %h, expected %h", res_out, result));
                end
            end
        end
    endtask

    always @(negedge clk) begin
        compare();
        if (measure && res_valid && !res_valid_before) begin
            if (latency != 0 && cycle - last_cycle + 1 != latency) check(1'b0, "result latency changed");
            latency = cycle - last_cycle + 1;
            results = results + 1;
        end
        res_valid_before = res_valid;
    end

    // stimulus
    function automatic [95:0] random_word;
        random_word = {$urandom, $urandom, $urandom};
    endfunction

    function automatic [95:0] edge_word;
        reg [11:0] component;
        begin
            for (int c = 0; c < 8; c = c + 1) begin
                case ($urandom % 5)
                    0: component = 12'h800;
                    1: component = 12'h7FF;
                    2: component = 12'h000;
                    3: component = 12'hFFF;
                    default: component = $urandom;
                endcase
                edge_word[12 * c +: 12] = component;
            end
        end
    endfunction

    function automatic [95:0] any_word;
        any_word = ($urandom % 8 == 0) ? edge_word() : random_word();
    endfunction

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

    task automatic idle(input integer count);
        begin
            repeat (count) drive(random_word(), $urandom, 2'b00, 1'b1);
        end
    endtask

    // a chip waits while the clock is gated, and the inputs carry other values meanwhile
    task automatic chip(input [95:0] word, input [9:0] field, input [1:0] ctl, input integer gating);
        begin
            while (gating > 0 && $urandom % 100 < gating) begin
                drive(random_word(), $urandom, $urandom, 1'b0);
                if ($urandom % 16 == 0) repeat ($urandom % 24) drive(random_word(), $urandom, $urandom, 1'b0);
            end
            drive(word, field, ctl, 1'b1);
        end
    endtask

    task automatic pass(input integer chips, input integer gating);
        begin
            for (int k = 0; k < chips; k = k + 1) begin
                chip(any_word(), $urandom, {k == chips - 1, k == 0}, gating);
            end
        end
    endtask

    function automatic integer pass_length(input bit whole);
        case ($urandom % 8)
            0, 1:    pass_length = 1;
            2, 3:    pass_length = 2 + $urandom % 7;
            4, 5, 6: pass_length = 9 + $urandom % 56;
            default: pass_length = whole ? 255 : 65 + $urandom % 64;
        endcase
    endfunction

    // whole passes only with the clock running, to bound the run's length
    task automatic passes(input integer count, input integer gating);
        begin
            for (int n = 0; n < count; n = n + 1) begin
                pass(pass_length(gating == 0), gating);
                if ($urandom % 2 == 0) begin
                    for (int gap = $urandom % 6; gap > 0; gap = gap - 1) chip(random_word(), $urandom, 2'b00, gating);
                end
            end
        end
    endtask

    task automatic reset_lane(input integer count);
        begin
            #(period_ns / 4.0);
            rst_n = 1'b0;
            repeat (count) @(negedge clk);
            #(period_ns / 4.0);
            rst_n = 1'b1;
            @(negedge clk);
        end
    endtask

    task automatic wait_for_result;
        integer waited;
        begin
            waited = 0;
            while (!result_valid && waited < 300) begin
                drive(random_word(), $urandom, 2'b11, 1'b1);
                waited = waited + 1;
            end
            check(result_valid, "no result to hold");
        end
    endtask

    // runs
    task automatic run_workload;
        begin
            measure = 1'b1;
            for (int n = 0; n < 12; n = n + 1) begin
                for (int k = 0; k < 255; k = k + 1) drive(random_word(), $urandom, {k == 254, k == 0}, 1'b1);
                drive(random_word(), $urandom, 2'b00, 1'b1);
            end
            idle(8);
            check(results == 12, $sformatf("%0d results of 12 passes", results));
            $display("FIGURE result_latency_cycles %0d", latency);
        end
    endtask

    task automatic run_stream;
        begin
            passes(80, 0);

            // free control bits, last without first and first in consecutive cycles
            for (int n = 0; n < 400; n = n + 1) begin
                drive(any_word(), $urandom, ($urandom % 4 == 0) ? $urandom : 2'b00, 1'b1);
            end

            // one-chip passes back to back
            repeat (6) drive(any_word(), $urandom, 2'b11, 1'b1);
            passes(20, 0);
            idle(8);
        end
    endtask

    task automatic run_full_scale;
        reg [9:0] field;
        begin
            for (int n = 0; n < 6; n = n + 1) begin
                for (int k = 0; k < 255; k = k + 1) begin
                    field = $urandom;
                    field[0] = n[0];
                    drive(n < 2 ? {8{12'h800}} : n < 4 ? {8{12'h7FF}} : {4{12'h800, 12'h7FF}}, field, {k == 254, k == 0}, 1'b1);
                end
            end
            idle(8);
        end
    endtask

    task automatic run_clock_gate;
        begin
            passes(30, 50);
            passes(30, 15);
            passes(20, 85);

            // the gate closed in the cycle of a result and in the cycles around it
            for (int n = 0; n < 12; n = n + 1) begin
                pass(2 + $urandom % 6, 0);
                repeat ($urandom % 4) drive(random_word(), $urandom, 2'b00, 1'b1);
                repeat (1 + $urandom % 5) drive(random_word(), $urandom, $urandom, 1'b0);
                idle(2);
            end
            idle(8);
        end
    endtask

    task automatic run_gated_reset;
        begin
            for (int n = 0; n < 8; n = n + 1) begin
                // a result showing, the lane's clock gated, one-chip passes behind it in the chain
                pass(2 + $urandom % 20, 0);
                repeat (2) drive(random_word(), $urandom, 2'b11, 1'b1);
                wait_for_result();
                drive(random_word(), $urandom, 2'b11, 1'b0);
                repeat (2) drive(random_word(), $urandom, $urandom, 1'b0);
                check(res_valid === 1'b1 && ctl_out === 2'b11, "result and controls held while the clock is gated");

                // reset while gated clears the controls and the result at once
                #(period_ns / 4.0);
                rst_n = 1'b0;
                #(1.0);
                check(res_valid === 1'b0, "res_valid cleared as rst_n falls with the clock gated");
                check(res_out === 160'd0, "res_out cleared as rst_n falls with the clock gated");
                check(ctl_out === 2'b00, "ctl_out cleared as rst_n falls with the clock gated");
                @(negedge clk);
                repeat (1 + $urandom % 3) drive(random_word(), $urandom, $urandom, 1'b0);
                #(period_ns / 4.0);
                rst_n = 1'b1;
                @(negedge clk);
                repeat ($urandom % 3) drive(random_word(), $urandom, $urandom, 1'b0);

                // the clock back on with nothing in flight, then passes as before
                idle(6);
                passes(2, 0);
            end

            // reset with the clock running in the middle of a pass that goes on after it
            pass(10, 0);
            for (int k = 0; k < 6; k = k + 1) drive(random_word(), $urandom, {1'b0, k == 0}, 1'b1);
            reset_lane(3);
            for (int k = 0; k < 6; k = k + 1) drive(random_word(), $urandom, {k == 5, 1'b0}, 1'b1);
            idle(4);
            passes(4, 0);

            // a reset shorter than a cycle, in the cycle of a result
            for (int n = 0; n < 4; n = n + 1) begin
                wait_for_result();
                #(period_ns / 8.0);
                rst_n = 1'b0;
                #(period_ns / 8.0);
                check(res_valid === 1'b0 && res_out === 160'd0, "result cleared by a short reset");
                rst_n = 1'b1;
                drive(random_word(), $urandom, 2'b11, 1'b1);
                idle(4);
                passes(3, 0);
            end
            idle(8);
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
        if (!$value$plusargs("test=%s", test)) test = "stream";

        // reset with the clock running
        @(negedge clk);
        reset_lane(4);
        idle(4);

        case (test)
            "workload":    run_workload();
            "stream":      run_stream();
            "full_scale":  run_full_scale();
            "clock_gate":  run_clock_gate();
            "gated_reset": run_gated_reset();
            default:       check(1'b0, {"unknown test ", test});
        endcase

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d misses", errors);
        end
        $finish;
    end

endmodule
