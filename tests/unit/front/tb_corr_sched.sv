module tb;

    parameter LANES = 8;

    localparam integer GROUPS = (64 + LANES - 1) / LANES;
    localparam real PI = 3.14159265358979323846;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          smp_valid = 1'b0;
    reg  [95:0]  smp_word = 96'd0;
    reg          smp_ping = 1'b0;
    reg          cfg_corr_en = 1'b0;
    reg          cfg_trk_en = 1'b1;
    reg  [13:0]  cfg_window_len = 14'd6;
    reg  [13:0]  cfg_blanking = 14'd2;
    reg  [3:0]   cfg_groups = 4'd15;
    reg  [15:0]  cfg_doppler_step = 16'h0321;
    reg          spi_tmpl_req = 1'b0;
    reg          spi_tmpl_we = 1'b0;
    reg  [7:0]   spi_tmpl_addr = 8'd0;
    reg  [63:0]  spi_tmpl_wdata = 64'd0;
    reg          sweep_done = 1'b0;
    reg          meas_idle = 1'b1;
    reg          trk_busy = 1'b0;
    reg  [31:0]  ts = 32'd0;

    wire         pair_valid;
    wire [95:0]  pair_word;
    wire         pair_ping;
    wire         hist_men;
    wire         hist_wen;
    wire         hist_ren;
    wire [8:0]   hist_addr;
    wire [95:0]  hist_din;
    reg  [95:0]  hist_dout;
    wire         tmpl_men;
    wire         tmpl_wen;
    wire         tmpl_ren;
    wire [7:0]   tmpl_addr;
    wire [63:0]  tmpl_din;
    reg  [63:0]  tmpl_dout;
    wire         spi_tmpl_ack;
    wire         spi_tmpl_refused;
    wire [63:0]  spi_tmpl_rdata;
    wire         rot_valid;
    wire [1:0]   rot_bin;
    wire [7:0]   rot_k;
    wire         rot_first;
    wire         rot_last;
    wire [9:0]   lane_tpl;
    wire [1:0]   lane_ctl;
    wire         lane_en;
    wire         pass_start;
    wire [1:0]   pass_bin;
    wire [3:0]   pass_group;
    wire [13:0]  pass_lag;
    wire         lag_done;
    wire         ping_clear;
    wire         close_sweep;
    wire         trk_start;
    wire         window_close;
    wire         st_window;
    wire         st_hist_ready;
    wire [15:0]  lag_cycles;
    wire         ev_overrun;
    wire [95:0]  rot_word;

    hist_writer u_writer (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(smp_valid),
        .smp_word(smp_word),
        .smp_ping(smp_ping),
        .pair_valid(pair_valid),
        .pair_word(pair_word),
        .pair_ping(pair_ping)
    );

    corr_sched #(.LANES(LANES)) u_sched (
        .clk(clk),
        .rst_n(rst_n),
        .pair_valid(pair_valid),
        .pair_word(pair_word),
        .pair_ping(pair_ping),
        .rpt_phase(ts[0]),
        .cfg_corr_en(cfg_corr_en),
        .cfg_trk_en(cfg_trk_en),
        .cfg_window_len(cfg_window_len),
        .cfg_blanking(cfg_blanking),
        .cfg_groups(cfg_groups),
        .hist_men(hist_men),
        .hist_wen(hist_wen),
        .hist_ren(hist_ren),
        .hist_addr(hist_addr),
        .hist_din(hist_din),
        .hist_dout(hist_dout),
        .tmpl_men(tmpl_men),
        .tmpl_wen(tmpl_wen),
        .tmpl_ren(tmpl_ren),
        .tmpl_addr(tmpl_addr),
        .tmpl_din(tmpl_din),
        .tmpl_dout(tmpl_dout),
        .spi_tmpl_req(spi_tmpl_req),
        .spi_tmpl_we(spi_tmpl_we),
        .spi_tmpl_addr(spi_tmpl_addr),
        .spi_tmpl_wdata(spi_tmpl_wdata),
        .spi_tmpl_ack(spi_tmpl_ack),
        .spi_tmpl_refused(spi_tmpl_refused),
        .spi_tmpl_rdata(spi_tmpl_rdata),
        .rot_valid(rot_valid),
        .rot_bin(rot_bin),
        .rot_k(rot_k),
        .rot_first(rot_first),
        .rot_last(rot_last),
        .lane_tpl(lane_tpl),
        .lane_ctl(lane_ctl),
        .lane_en(lane_en),
        .pass_start(pass_start),
        .pass_bin(pass_bin),
        .pass_group(pass_group),
        .pass_lag(pass_lag),
        .lag_done(lag_done),
        .ping_clear(ping_clear),
        .close_sweep(close_sweep),
        .sweep_done(sweep_done),
        .meas_idle(meas_idle),
        .trk_start(trk_start),
        .window_close(window_close),
        .trk_busy(trk_busy),
        .st_window(st_window),
        .st_hist_ready(st_hist_ready),
        .lag_cycles(lag_cycles),
        .ev_overrun(ev_overrun)
    );

    doppler_rot u_rot (
        .clk(clk),
        .rst_n(rst_n),
        .hist_dout(hist_dout),
        .rot_valid(rot_valid),
        .rot_bin(rot_bin),
        .rot_k(rot_k),
        .cfg_doppler_step(cfg_doppler_step),
        .rot_word(rot_word)
    );

    // lane chain
    wire [95:0]  chain_smp [0:LANES];
    wire [9:0]   chain_tpl [0:LANES];
    wire [1:0]   chain_ctl [0:LANES];
    wire [159:0] lane_res [0:LANES-1];
    wire [LANES-1:0] lane_valid;
    reg  [159:0] res_or;

    assign chain_smp[0] = rot_word;
    assign chain_tpl[0] = lane_tpl;
    assign chain_ctl[0] = lane_ctl;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            wire scan_out;
            corr_lane u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(1'b0),
                .scan_en(1'b0),
                .scan_in(1'b0),
                .scan_out(scan_out),
                .clk_en(lane_en),
                .smp_in(chain_smp[i]),
                .tpl_in(chain_tpl[i]),
                .ctl_in(chain_ctl[i]),
                .smp_out(chain_smp[i+1]),
                .tpl_out(chain_tpl[i+1]),
                .ctl_out(chain_ctl[i+1]),
                .res_out(lane_res[i]),
                .res_valid(lane_valid[i])
            );
        end
    endgenerate

    integer n;
    always @(*) begin
        res_or = 160'd0;
        for (n = 0; n < LANES; n = n + 1)
            res_or = res_or | lane_res[n];
    end

    // memories as the wrappers behave
    reg  [95:0] hist_mem [0:511];
    reg  [63:0] tmpl_mem [0:255];

    always @(posedge clk) begin
        if (hist_men && hist_wen)
            hist_mem[hist_addr] <= hist_din;
        if (hist_men && hist_ren)
            hist_dout <= hist_mem[hist_addr];
        if (tmpl_men && tmpl_wen)
            tmpl_mem[tmpl_addr] <= tmpl_din;
        if (tmpl_men && tmpl_ren)
            tmpl_dout <= tmpl_mem[tmpl_addr];
    end

    always #5 clk = ~clk;

    always @(posedge clk)
        if (rst_n)
            ts <= ts + 32'd1;

    // models
    reg  [63:0]  tmpl_model [0:255];
    reg  [95:0]  sample_model [0:2047];
    reg  [95:0]  pair_model [0:2047];
    integer      sample_count = 0;
    integer      errors = 0;
    integer      cycle = 0;

    integer      lag_sample [$];
    integer      lag_position [$];
    integer      due_cycle [$];
    reg  [159:0] due_value [$];

    integer      lags_seen = 0;
    integer      passes_seen = 0;
    integer      results_seen = 0;
    integer      overruns_seen = 0;
    integer      overruns_expected = 0;
    integer      ping_clears = 0;
    integer      window_closes = 0;
    integer      sweeps = 0;
    integer      trk_starts = 0;
    integer      refusals = 0;
    integer      last_lag_done = 0;

    integer      pass_index = -1;
    integer      pass_begin_cycle = 0;
    integer      pass_newest = 0;
    integer      pass_sample = 0;
    integer      lag_groups = GROUPS;
    integer      lag_first_cycle = 0;
    integer      lag_done_expected = -1;
    reg          lane_en_expected = 1'b0;
    reg          released = 1'b0;
    integer      lane_en_from = -1;
    reg  [15:0]  lag_cycles_expected = 16'd0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk)
        if (rst_n)
            released <= 1'b1;

    function integer table_value(input integer angle, input integer use_sin);
        real value;
        begin
            if (use_sin != 0)
                value = 2047.0 * $sin(2.0 * PI * angle / 256.0);
            else
                value = 2047.0 * $cos(2.0 * PI * angle / 256.0);
            if (value >= 0.0)
                table_value = $rtoi(value + 0.5);
            else
                table_value = -$rtoi(-value + 0.5);
        end
    endfunction

    function [11:0] sat12(input integer value);
        begin
            if (value > 2047)
                sat12 = 12'h7ff;
            else if (value < -2048)
                sat12 = 12'h800;
            else
                sat12 = value[11:0];
        end
    endfunction

    function [95:0] rotate(input [95:0] word, input integer bin, input [15:0] step, input integer chip);
        integer phase;
        integer cos_value;
        integer sin_value;
        integer c;
        integer i_value;
        integer q_value;
        begin
            phase = ((bin - 1) * step * chip) & 65535;
            cos_value = table_value(phase >> 8, 0);
            sin_value = table_value(phase >> 8, 1);
            for (c = 0; c < 4; c = c + 1) begin
                i_value = 32'($signed(word[24*c +: 12]));
                q_value = 32'($signed(word[24*c+12 +: 12]));
                if (bin == 1) begin
                    rotate[24*c +: 24] = word[24*c +: 24];
                end else begin
                    rotate[24*c +: 12] = sat12((i_value * cos_value + q_value * sin_value + 1024) >>> 11);
                    rotate[24*c+12 +: 12] = sat12((q_value * cos_value - i_value * sin_value + 1024) >>> 11);
                end
            end
        end
    endfunction

    function [95:0] pair_of(input [95:0] word, input [95:0] previous);
        integer c;
        integer total;
        begin
            for (c = 0; c < 8; c = c + 1) begin
                total = 32'($signed(word[12*c +: 12])) + 32'($signed(previous[12*c +: 12])) + 1;
                pair_of[12*c +: 12] = 12'(total >>> 1);
            end
        end
    endfunction

    // expected lane sums of one pass, queued in the order they leave the chain
    task queue_results(input integer sample, input integer bin, input integer group, input integer start);
        reg [95:0]  words [0:254];
        reg [159:0] sum;
        reg [19:0]  value;
        integer     k;
        integer     lane;
        integer     code;
        integer     c;
        reg         negate;
        begin
            for (k = 0; k < 255; k = k + 1)
                words[k] = rotate(pair_model[sample - 508 + 2 * k], bin, cfg_doppler_step, k);
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                code = group * LANES + lane;
                sum = 160'd0;
                for (k = 0; k < 255; k = k + 1) begin
                    negate = code < 64 ? tmpl_model[k][code] : 1'b0;
                    for (c = 0; c < 8; c = c + 1) begin
                        value = {{8{words[k][12*c+11]}}, words[k][12*c +: 12]};
                        sum[20*c +: 20] = negate ? sum[20*c +: 20] - value : sum[20*c +: 20] + value;
                    end
                end
                due_cycle.push_back(start + 261 + 2 * lane);
                due_value.push_back(sum);
            end
        end
    endtask

    // pass order, addresses and even start
    always @(negedge clk) begin
        if (rst_n) begin
            if (pass_start) begin
                passes_seen = passes_seen + 1;
                if (ts[0] != 1'b0) begin
                    $error("pass started on odd timestamp %0d", ts);
                    errors = errors + 1;
                end
                if (pass_bin == 2'd0 && pass_group == 4'd0) begin
                    if (lag_sample.size() == 0) begin
                        $error("lag started at cycle %0d without a sample that needs one", cycle);
                        errors = errors + 1;
                        pass_sample = 600;
                    end else begin
                        pass_sample = lag_sample.pop_front();
                        if (pass_lag != 14'(lag_position.pop_front())) begin
                            $error("pass_lag %0d wrong", pass_lag);
                            errors = errors + 1;
                        end
                    end
                    pass_index = 0;
                    lags_seen = lags_seen + 1;
                    lag_first_cycle = cycle;
                    lane_en_from = cycle + 4;
                    lag_groups = cfg_groups == 4'd0 ? 1 : 32'(cfg_groups) > GROUPS ? GROUPS : 32'(cfg_groups);
                end else begin
                    pass_index = pass_index + 1;
                    if (cycle != pass_begin_cycle + 256) begin
                        $error("pass %0d began %0d cycles after the one before", pass_index, cycle - pass_begin_cycle);
                        errors = errors + 1;
                    end
                end
                if (pass_bin != 2'(pass_index / lag_groups) || pass_group != 4'(pass_index % lag_groups)) begin
                    $error("pass %0d has bin %0d group %0d", pass_index, pass_bin, pass_group);
                    errors = errors + 1;
                end
                pass_begin_cycle = cycle;
                pass_newest = pass_sample % 512;
                queue_results(pass_sample, 32'(pass_bin), 32'(pass_group), cycle);
                if (pass_index == 3 * lag_groups - 1) begin
                    lag_done_expected = cycle + 259 + 2 * LANES;
                    lag_cycles_expected = 16'(lag_done_expected - lag_first_cycle + 1);
                end
            end
            if (pass_index >= 0 && cycle - pass_begin_cycle < 255) begin
                if (!hist_ren || !hist_men || hist_wen || hist_addr != 9'((pass_newest - 508 + 2 * (cycle - pass_begin_cycle)) & 511)) begin
                    $error("history read %0d of pass at cycle %0d: ren %b addr %0d", cycle - pass_begin_cycle, cycle, hist_ren, hist_addr);
                    errors = errors + 1;
                end
                if (!tmpl_ren || tmpl_addr != 8'(cycle - pass_begin_cycle)) begin
                    $error("template read at cycle %0d: addr %0d", cycle, tmpl_addr);
                    errors = errors + 1;
                end
            end
            if (hist_wen && hist_ren) begin
                $error("history read and write in one cycle");
                errors = errors + 1;
            end
        end
    end

    // lane results, lag end and lane enable
    always @(negedge clk) begin
        if (rst_n) begin
            if (|lane_valid) begin
                if (due_cycle.size() == 0 || due_cycle[0] != cycle) begin
                    $error("lane result at cycle %0d not expected", cycle);
                    errors = errors + 1;
                end else begin
                    if (res_or != due_value[0]) begin
                        $error("lane result at cycle %0d: got %h expected %h", cycle, res_or, due_value[0]);
                        errors = errors + 1;
                    end
                    void'(due_cycle.pop_front());
                    void'(due_value.pop_front());
                    results_seen = results_seen + 1;
                end
            end else begin
                if (res_or != 160'd0) begin
                    $error("res_out not zero at cycle %0d", cycle);
                    errors = errors + 1;
                end
                if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
                    $error("lane result due at cycle %0d missing", due_cycle[0]);
                    errors = errors + 1;
                    void'(due_cycle.pop_front());
                    void'(due_value.pop_front());
                end
            end

            if (cycle == lane_en_from)
                lane_en_expected = 1'b1;
            // the lanes are clocked in reset, until the first edge after its release
            if (lane_en != (lane_en_expected || !released)) begin
                $error("lane_en %b at cycle %0d", lane_en, cycle);
                errors = errors + 1;
            end
            if (lag_done != (cycle == lag_done_expected)) begin
                $error("lag_done %b at cycle %0d, expected at %0d", lag_done, cycle, lag_done_expected);
                errors = errors + 1;
            end
            if (cycle == lag_done_expected) begin
                lane_en_expected = 1'b0;
                pass_index = -1;
            end
            if (cycle == lag_done_expected + 1 && lag_cycles != lag_cycles_expected) begin
                $error("lag_cycles %0d expected %0d", lag_cycles, lag_cycles_expected);
                errors = errors + 1;
            end
        end
    end

    // window sequence and the units that answer it
    always @(negedge clk) begin
        if (rst_n) begin
            if (ev_overrun)
                overruns_seen = overruns_seen + 1;
            if (ping_clear)
                ping_clears = ping_clears + 1;
            if (window_close)
                window_closes = window_closes + 1;
            if (lag_done)
                last_lag_done = cycle;
            if (close_sweep) begin
                sweeps = sweeps + 1;
                if (pass_index >= 0 || due_cycle.size() != 0) begin
                    $error("close_sweep while a lag runs");
                    errors = errors + 1;
                end
                if (sweeps > 1 && cycle != last_lag_done + 2) begin
                    $error("close_sweep %0d cycles after lag_done", cycle - last_lag_done);
                    errors = errors + 1;
                end
            end
            if (trk_start)
                trk_starts = trk_starts + 1;
            if (spi_tmpl_refused)
                refusals = refusals + 1;
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (close_sweep) begin
                meas_idle = 1'b0;
                repeat (40) @(negedge clk);
                sweep_done = 1'b1;
                @(negedge clk);
                sweep_done = 1'b0;
                repeat (30) @(negedge clk);
                meas_idle = 1'b1;
            end
            if (trk_start) begin
                trk_busy = 1'b1;
                repeat (300) @(negedge clk);
                trk_busy = 1'b0;
            end
        end
    end

    // stimulus
    task template_access(input write, input [7:0] address, input [63:0] data, output refused, output [63:0] read_data);
        begin
            spi_tmpl_req = 1'b1;
            spi_tmpl_we = write;
            spi_tmpl_addr = address;
            spi_tmpl_wdata = data;
            @(negedge clk);
            while (!spi_tmpl_ack && !spi_tmpl_refused)
                @(negedge clk);
            refused = spi_tmpl_refused;
            read_data = spi_tmpl_rdata;
            spi_tmpl_req = 1'b0;
            @(negedge clk);
        end
    endtask

    task send_sample(input integer gap, input ping, input integer lag);
        integer c;
        reg [95:0] word;
        begin
            repeat (gap) @(negedge clk);
            for (c = 0; c < 8; c = c + 1) begin
                case ($urandom_range(0, 7))
                    0: word[12*c +: 12] = 12'h7ff;
                    1: word[12*c +: 12] = 12'h800;
                    default: word[12*c +: 12] = 12'($urandom);
                endcase
            end
            sample_model[sample_count] = word;
            pair_model[sample_count] = pair_of(word, sample_count == 0 ? 96'd0 : sample_model[sample_count - 1]);
            if (lag >= 0) begin
                lag_sample.push_back(sample_count);
                lag_position.push_back(lag);
            end
            sample_count = sample_count + 1;
            smp_word = word;
            smp_ping = ping;
            smp_valid = 1'b1;
            @(negedge clk);
            smp_valid = 1'b0;
        end
    endtask

    task expect_overrun;
        overruns_expected = overruns_expected + 1;
    endtask

    integer      k;
    integer      gap;
    reg          refused;
    reg  [63:0]  data;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // templates through the host port
        for (k = 0; k < 256; k = k + 1) begin
            tmpl_model[k] = {$urandom, $urandom};
            template_access(1'b1, k[7:0], tmpl_model[k], refused, data);
        end
        for (k = 0; k < 256; k = k + 37) begin
            template_access(1'b0, k[7:0], 64'd0, refused, data);
            if (refused || data != tmpl_model[k]) begin
                $error("template %0d read back %h", k, data);
                errors = errors + 1;
            end
        end
        cfg_corr_en = 1'b1;
        template_access(1'b1, 8'd3, 64'd0, refused, data);
        if (!refused) begin
            $error("template write not refused with the correlator enabled");
            errors = errors + 1;
        end

        // a window before the history is full starts no lag
        gap = LANES == 6 ? 8700 : 7000;
        send_sample(20, 1'b1, -1);
        for (k = 1; k < 6; k = k + 1)
            send_sample(20, 1'b0, -1);
        while (sample_count < 509)
            send_sample(12, 1'b0, -1);
        repeat (5) @(negedge clk);
        if (st_hist_ready) begin
            $error("history ready after %0d samples", sample_count);
            errors = errors + 1;
        end

        // window of six samples, the second lag overrun by an extra sample, a marker ignored
        send_sample(gap, 1'b1, -1);
        repeat (5) @(negedge clk);
        if (!st_window || !st_hist_ready) begin
            $error("window %b, history ready %b", st_window, st_hist_ready);
            errors = errors + 1;
        end
        send_sample(gap, 1'b0, -1);
        send_sample(gap, 1'b0, 2);
        send_sample(3000, 1'b0, -1);
        expect_overrun();
        send_sample(gap, 1'b1, 4);
        expect_overrun();
        template_access(1'b0, 8'd0, 64'd0, refused, data);
        if (!refused) begin
            $error("template read not refused during a lag");
            errors = errors + 1;
        end
        send_sample(gap, 1'b0, 5);
        repeat (gap) @(negedge clk);
        wait (trk_busy == 1'b0);

        // two groups and a shorter window, then a marker during tracking
        cfg_groups = 4'd2;
        cfg_window_len = 14'd3;
        cfg_blanking = 14'd1;
        send_sample(gap, 1'b1, -1);
        send_sample(gap, 1'b0, 1);
        send_sample(gap, 1'b0, 2);
        repeat (200) @(negedge clk);
        wait (trk_busy == 1'b1);
        send_sample(20, 1'b1, -1);
        expect_overrun();
        wait (trk_busy == 1'b0);

        // a group count of zero acts as one, and no tracking
        cfg_groups = 4'd0;
        cfg_window_len = 14'd2;
        cfg_trk_en = 1'b0;
        send_sample(gap, 1'b1, -1);
        send_sample(gap, 1'b0, 1);
        repeat (gap) @(negedge clk);

        if (lag_sample.size() != 0 || due_cycle.size() != 0) begin
            $error("%0d lags and %0d results outstanding", lag_sample.size(), due_cycle.size());
            errors = errors + 1;
        end
        if (lags_seen != 6 || passes_seen != 3 * 3 * GROUPS + 2 * 3 * 2 + 3 || results_seen != LANES * passes_seen) begin
            $error("%0d lags, %0d passes, %0d results", lags_seen, passes_seen, results_seen);
            errors = errors + 1;
        end
        if (overruns_seen != overruns_expected || ping_clears != 4 || window_closes != 4 || sweeps != 4 || trk_starts != 3 || refusals != 2) begin
            $error("overruns %0d/%0d, clears %0d, closes %0d, sweeps %0d, trk starts %0d, refusals %0d",
                   overruns_seen, overruns_expected, ping_clears, window_closes, sweeps, trk_starts, refusals);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("corr_sched at %0d lanes: %0d lags, %0d passes, %0d lane results checked, 0 errors", LANES, lags_seen, passes_seen, results_seen);
        $finish;
    end

endmodule
