module tb;

    parameter LANES = 8;
    parameter OFFSET = 261;
    parameter MEAS_BUSY = 20;
    parameter DEBUG = 0;

    localparam integer GROUP_COUNT = (64 + LANES - 1) / LANES;

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          rst_corr_n = 1'b1;
    reg  [31:0]  ts = 32'd0;
    reg          gate_open = 1'b0;
    wire         clk_rpt;
    wire         rpt_phase;

    reg  [159:0] res_or = 160'd0;
    reg          res_valid_or = 1'b0;
    reg          pass_start = 1'b0;
    reg  [1:0]   pass_bin = 2'd0;
    reg  [3:0]   pass_group = 4'd0;
    reg  [13:0]  pass_lag = 14'd0;
    reg          ping_clear = 1'b0;
    reg          close_sweep = 1'b0;
    reg  [7:0]   cfg_thr = 8'h30;
    reg  [3:0]   cfg_nshift = 4'd8;
    reg  [15:0]  cfg_noise_min = 16'h0100;
    reg  [3:0]   cfg_hold = 4'd2;
    reg  [7:0]   cfg_xfrac = 8'h40;
    reg  [3:0]   cfg_groups = GROUP_COUNT[3:0];
    reg  [63:0]  cfg_code_en = {64{1'b1}};

    wire         peak_men;
    wire         peak_wen;
    wire         peak_ren;
    wire [7:0]   peak_addr;
    wire [63:0]  peak_din;
    wire [63:0]  peak_dout;
    reg  [63:0]  peak_mem [0:255];

    wire         det_valid;
    wire [15:0]  det_word0;
    wire [79:0]  det_words;
    wire         meas_valid;
    wire [5:0]   meas_code;
    wire [13:0]  meas_lag;
    wire [1:0]   meas_bin;
    wire [21:0]  meas_sum;
    wire         meas_xflag;
    wire [159:0] meas_chan;
    reg          meas_ready = 1'b1;
    wire         sweep_done;
    wire         clear_done;
    wire         ev_detection;
    wire         ev_meas_overflow;

    reg          trk_rpt_valid = 1'b0;
    reg  [127:0] trk_rpt_words = 128'd0;
    wire         trk_rpt_ready;
    wire [15:0]  rpt_data;
    wire         rpt_valid;
    wire         ev_rpt_overflow;

    integer errors = 0;

    always #5 clk = ~clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ts <= 32'd0;
        else
            ts <= ts + 32'd1;
    end

    // report clock: a gate on clk that opens for every cycle with an odd timestamp
    always_latch begin
        if (!clk)
            gate_open = rst_n && !ts[0];
    end

    assign clk_rpt = clk & gate_open;
    assign rpt_phase = ts[0];

    sram_1p #(.WORDS(256)) u_peak (
        .clk  (clk),
        .men  (peak_men),
        .wen  (peak_wen),
        .ren  (peak_ren),
        .addr (peak_addr),
        .din  (peak_din),
        .dout (peak_dout)
    );

    // copy of every write, for the check of the clear sequences
    always @(posedge clk) begin
        if (peak_men && peak_wen)
            peak_mem[peak_addr] <= peak_din;
    end

    // measurement unit, which takes the requests instead of the model in the burst phase
    reg          measure_in_unit = 1'b0;
    wire         unit_meas_ready;
    wire         detector_meas_ready = measure_in_unit ? unit_meas_ready : meas_ready;
    wire         cand_men;
    wire         cand_wen;
    wire         cand_ren;
    wire [7:0]   cand_addr;
    wire [63:0]  cand_din;
    wire [63:0]  cand_dout;

    sram_1p #(.WORDS(256)) u_cand (
        .clk  (clk),
        .men  (cand_men),
        .wen  (cand_wen),
        .ren  (cand_ren),
        .addr (cand_addr),
        .din  (cand_din),
        .dout (cand_dout)
    );

    meas_assoc u_meas_assoc (
        .clk              (clk),
        .rst_n            (rst_corr_n),
        .meas_valid       (meas_valid && measure_in_unit),
        .meas_code        (meas_code),
        .meas_lag         (meas_lag),
        .meas_bin         (meas_bin),
        .meas_sum         (meas_sum),
        .meas_xflag       (meas_xflag),
        .meas_chan        (meas_chan),
        .meas_ready       (unit_meas_ready),
        .ping_clear       (ping_clear),
        .cfg_turn         (14'd16),
        .cfg_sfrac        (8'h40),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_code_en      (cfg_code_en),
        .cand_men         (cand_men),
        .cand_wen         (cand_wen),
        .cand_ren         (cand_ren),
        .cand_addr        (cand_addr),
        .cand_din         (cand_din),
        .cand_dout        (cand_dout),
        .assoc_req        (1'b0),
        .assoc_target     (6'd0),
        .assoc_active     (1'b0),
        .assoc_pred_x     (24'd0),
        .assoc_pred_y     (24'd0),
        .assoc_pred_z     (24'd0),
        .assoc_gate_x     (40'd0),
        .assoc_gate_y     (40'd0),
        .assoc_gate_z     (40'd0),
        .assoc_done       (),
        .assoc_found      (),
        .assoc_x          (),
        .assoc_y          (),
        .assoc_z          (),
        .meas_idle        (),
        .clear_done       (),
        .ev_cand_overflow (),
        .active           ()
    );

    detector #(.LANES(LANES)) u_detector (
        .clk              (clk),
        .rst_n            (rst_corr_n),
        .res_or           (res_or),
        .res_valid_or     (res_valid_or),
        .pass_start       (pass_start),
        .pass_bin         (pass_bin),
        .pass_group       (pass_group),
        .pass_lag         (pass_lag),
        .ping_clear       (ping_clear),
        .close_sweep      (close_sweep),
        .ts               (ts),
        .cfg_thr          (cfg_thr),
        .cfg_nshift       (cfg_nshift),
        .cfg_noise_min    (cfg_noise_min),
        .cfg_hold         (cfg_hold),
        .cfg_xfrac        (cfg_xfrac),
        .cfg_groups       (cfg_groups),
        .cfg_code_en      (cfg_code_en),
        .peak_men         (peak_men),
        .peak_wen         (peak_wen),
        .peak_ren         (peak_ren),
        .peak_addr        (peak_addr),
        .peak_din         (peak_din),
        .peak_dout        (peak_dout),
        .det_valid        (det_valid),
        .det_word0        (det_word0),
        .det_words        (det_words),
        .meas_valid       (meas_valid),
        .meas_code        (meas_code),
        .meas_lag         (meas_lag),
        .meas_bin         (meas_bin),
        .meas_sum         (meas_sum),
        .meas_xflag       (meas_xflag),
        .meas_chan        (meas_chan),
        .meas_ready       (detector_meas_ready),
        .sweep_done       (sweep_done),
        .clear_done       (clear_done),
        .ev_detection     (ev_detection),
        .ev_meas_overflow (ev_meas_overflow)
    );

    rpt_port u_rpt_port (
        .clk             (clk),
        .clk_rpt         (clk_rpt),
        .rst_n           (rst_n),
        .rpt_phase       (rpt_phase),
        .det_valid       (det_valid),
        .det_word0       (det_word0),
        .det_words       (det_words),
        .trk_rpt_valid   (trk_rpt_valid),
        .trk_rpt_words   (trk_rpt_words),
        .trk_rpt_ready   (trk_rpt_ready),
        .rpt_data        (rpt_data),
        .rpt_valid       (rpt_valid),
        .ev_rpt_overflow (ev_rpt_overflow)
    );

    task automatic fail(input string message);
        errors = errors + 1;
        $error("cycle %0d: %s", ts, message);
    endtask

    // reference model of the detection rules

    int          noise [64];
    bit          held [64];
    int          peak_sum [64];
    int          peak_lag [64];
    int          peak_bin [64];
    reg  [159:0] peak_chan [64];
    int          lag_best [16384];
    int          lag_code [16384];
    bit          lag_seen [16384];

    // expected detections: cycle of det_valid (-1 for the sweep), report words 0 and 3 to 5
    int          exp_cycle [$];
    int          exp_stamp [$];
    reg  [15:0]  exp_word0 [$];
    reg  [47:0]  exp_tail [$];

    // expected measurement requests
    int          exp_meas_code [$];
    int          exp_meas_lag [$];
    int          exp_meas_bin [$];
    int          exp_meas_sum [$];
    int          exp_meas_xflag [$];
    reg  [159:0] exp_meas_chan [$];

    // measurement requests taken from the detector
    int          meas_busy_count = 0;
    int          meas_taken = 0;
    int          meas_skipped = 0;
    int          meas_overflows = 0;
    int          got_code [$];
    int          got_lag [$];
    int          got_bin [$];
    int          got_sum [$];
    int          got_xflag [$];
    reg  [159:0] got_chan [$];

    // enables that the model expects, kept apart from the stimulus on cfg_code_en
    bit          model_enable [64];
    bit          reported [64];
    bit          measured [64];
    int          report_stamp [64];
    int          suppressed = 0;

    int          sweep_begin = 0;
    int          sweep_last = 0;
    int          sweep_count = 0;
    int          declared = 0;
    int          flagged = 0;
    int          sweep_declared = 0;

    function automatic int component(input reg [159:0] data, input int index);
        reg [19:0] value;
        reg [19:0] negated;
        value = data[20*index +: 20];
        negated = ~value + 20'd1;
        return value[19] ? -int'(negated) : int'(value);
    endfunction

    function automatic int channel_sum(input reg [159:0] data);
        int total;
        int a;
        int b;
        total = 0;
        for (int c = 0; c < 4; c++) begin
            a = component(data, 2 * c);
            b = component(data, 2 * c + 1);
            a = a < 0 ? -a : a;
            b = b < 0 ? -b : b;
            if (a >= b)
                total += a + ((3 * b) >>> 3);
            else
                total += b + ((3 * a) >>> 3);
        end
        return total;
    endfunction

    function automatic int hold_limit();
        if (cfg_hold < 2)
            return 2;
        if (cfg_hold > 6)
            return 6;
        return int'(cfg_hold);
    endfunction

    function automatic bit cross_flag(input int code, input int lag, input int psum);
        longint scaled;
        for (int l = lag - 1; l <= lag + 1; l++) begin
            if (l >= 0 && l < 16384 && lag_seen[l] && lag_code[l] >= 0 && lag_code[l] != code) begin
                scaled = (longint'(lag_best[l]) * cfg_xfrac) >>> 8;
                if (longint'(psum) < scaled)
                    return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // the model's declarations of each code since clear_declared(): count, and the last one's flag,
    // peak lag and the lag of the declaring pass (-1 for the sweep)
    int          model_count [64];
    int          model_flag [64];
    int          model_peak_lag [64];
    int          model_at_lag [64];
    int          model_lag = -1;

    // declarations whose own pass also holds a new peak of the code: the result's cycle, the peak lag
    // of the declared peak, and the number of them since clear_declared()
    int          renew_cycle [64];
    int          renew_peak_lag [64];
    bit          renew_armed [64];
    int          renewed = 0;

    task automatic model_declare(input int code, input bit sweep, input int cycle);
        bit flag;
        flag = cross_flag(code, peak_lag[code], peak_sum[code]);
        held[code] = 1'b0;
        model_count[code]++;
        model_flag[code] = int'(flag);
        model_peak_lag[code] = peak_lag[code];
        model_at_lag[code] = sweep ? -1 : model_lag;
        if (model_enable[code]) begin
            exp_cycle.push_back(sweep ? -1 : cycle + 4);
            exp_stamp.push_back(cycle - 1);
            exp_word0.push_back({4'd1, flag, sweep, 2'(peak_bin[code]), 2'd0, 6'(code)});
            exp_tail.push_back({2'd0, 14'(peak_lag[code]), 10'd0, 22'(peak_sum[code])});
        end else begin
            suppressed++;
        end
        exp_meas_code.push_back(code);
        exp_meas_lag.push_back(peak_lag[code]);
        exp_meas_bin.push_back(peak_bin[code]);
        exp_meas_sum.push_back(peak_sum[code]);
        exp_meas_xflag.push_back(int'(flag));
        exp_meas_chan.push_back(peak_chan[code]);
        declared++;
        if (flag)
            flagged++;
        if (sweep)
            sweep_declared++;
    endtask

    task automatic model_result(input int code, input int bin, input int lag, input reg [159:0] data, input int cycle);
        int total;
        int threshold;
        int floor_value;
        int base;
        bit declaring;
        total = channel_sum(data);
        floor_value = int'(cfg_noise_min) * 64;
        base = noise[code] > floor_value ? noise[code] : floor_value;
        threshold = int'((longint'(base) * cfg_thr) >>> 4);
        declaring = bin == 2 && held[code] && lag - peak_lag[code] >= hold_limit();
        if (declaring) begin
            model_lag = lag;
            model_declare(code, 1'b0, cycle);
        end
        if (total > threshold && (!held[code] || total > peak_sum[code])) begin
            if (DEBUG) $display("hold %0d lag %0d bin %0d sum %0d thr %0d noise %0d", code, lag, bin, total, threshold, noise[code]);
            if (declaring) begin
                renewed++;
                renew_cycle[code] = cycle;
                renew_peak_lag[code] = model_peak_lag[code];
                renew_armed[code] = 1'b1;
            end
            held[code] = 1'b1;
            peak_sum[code] = total;
            peak_lag[code] = lag;
            peak_bin[code] = bin;
            peak_chan[code] = data;
        end
        noise[code] = noise[code] + ((total - noise[code]) >>> cfg_nshift);
        if (!lag_seen[lag]) begin
            lag_seen[lag] = 1'b1;
            lag_best[lag] = 0;
            lag_code[lag] = -1;
        end
        if (total > lag_best[lag]) begin
            lag_best[lag] = total;
            lag_code[lag] = code;
        end
    endtask

    task automatic model_ping_clear();
        for (int c = 0; c < 64; c++)
            held[c] = 1'b0;
        for (int l = 0; l < 16384; l++)
            lag_seen[l] = 1'b0;
    endtask

    // channel data of the results

    int data_mode = 0;
    int noise_amp = 1500;
    int target_code [$];
    int target_lag [$];
    int target_bin [$];
    int target_amp [$];

    function automatic reg [19:0] clamp20(input int value);
        if (value > 522240)
            value = 522240;
        if (value < -522240)
            value = -522240;
        return 20'(value);
    endfunction

    // results with an exact channel sum at one code, bin and lag: the I component of every channel
    // carries a quarter of the sum and Q is zero, so each magnitude is |I|
    int spike_code [$];
    int spike_lag [$];
    int spike_bin [$];
    int spike_sum [$];

    function automatic reg [159:0] spike_data(input int total);
        reg [159:0] data;
        data = 160'd0;
        for (int c = 0; c < 4; c++)
            data[40*c +: 20] = 20'(total / 4 + (c == 0 ? total % 4 : 0));
        return data;
    endfunction

    function automatic reg [159:0] make_data(input int code, input int bin, input int lag);
        reg [159:0] data;
        int amp;
        int value;
        int distance;
        int offset;
        int sign;
        for (int s = 0; s < spike_code.size(); s++) begin
            if (spike_code[s] == code && spike_lag[s] == lag && spike_bin[s] == bin)
                return spike_data(spike_sum[s]);
        end
        amp = 0;
        for (int t = 0; t < target_code.size(); t++) begin
            if (target_code[t] == code) begin
                distance = lag - target_lag[t];
                distance = distance < 0 ? -distance : distance;
                offset = bin - target_bin[t];
                offset = offset < 0 ? -offset : offset;
                value = target_amp[t];
                if (distance == 1)
                    value = value / 2;
                else if (distance == 2)
                    value = value / 8;
                else if (distance > 2)
                    value = 0;
                if (offset == 1)
                    value = value / 4;
                else if (offset == 2)
                    value = value / 16;
                amp += value;
            end
        end
        for (int j = 0; j < 8; j++) begin
            sign = (j % 3 == 1) ? -1 : 1;
            if (data_mode == 1)
                value = sign * (1000 + 900 * lag + 300 * bin + 7 * code + j);
            else if (data_mode == 2)
                value = sign * (170000 - 5000 * (lag - 204) + 300 * bin + 7 * code + j);
            else
                value = sign * amp * (j + 3) / 10 + int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
            data[20*j +: 20] = clamp20(value);
        end
        return data;
    endfunction

    // front end: passes every 256 cycles, lane results two cycles apart

    int          due_cycle [$];
    int          due_code [$];
    int          due_bin [$];
    int          due_lag [$];
    int          next_pass = 0;
    int          passes = 0;

    always @(negedge clk) begin
        res_valid_or = 1'b0;
        res_or = 160'd0;
        if (due_cycle.size() > 0 && due_cycle[0] == int'(ts)) begin
            res_valid_or = 1'b1;
            if (due_code[0] < 64) begin
                res_or = make_data(due_code[0], due_bin[0], due_lag[0]);
                model_result(due_code[0], due_bin[0], due_lag[0], res_or, int'(ts));
            end else begin
                res_or = {8{20'h80000 | 20'($urandom)}};
            end
            void'(due_cycle.pop_front());
            void'(due_code.pop_front());
            void'(due_bin.pop_front());
            void'(due_lag.pop_front());
        end
    end

    task automatic wait_until(input int cycle);
        @(negedge clk);
        while (int'(ts) < cycle)
            @(negedge clk);
    endtask

    task automatic run_pass(input int bin, input int group, input int lag);
        int start;
        if (next_pass < int'(ts) + 2)
            next_pass = int'(ts) + 2;
        if (next_pass % 2 != 0)
            next_pass++;
        start = next_pass;
        wait_until(start);
        pass_start = 1'b1;
        pass_bin = 2'(bin);
        pass_group = 4'(group);
        pass_lag = 14'(lag);
        for (int lane = 0; lane < LANES; lane++) begin
            due_cycle.push_back(start + OFFSET + 2 * lane);
            due_code.push_back(group * LANES + lane);
            due_bin.push_back(bin);
            due_lag.push_back(lag);
        end
        @(negedge clk);
        pass_start = 1'b0;
        next_pass = start + 256;
        passes++;
    endtask

    task automatic run_lag(input int lag);
        int groups;
        groups = (cfg_groups == 4'd0 || int'(cfg_groups) > GROUP_COUNT) ? GROUP_COUNT : int'(cfg_groups);
        for (int bin = 0; bin < 3; bin++)
            for (int group = 0; group < groups; group++)
                run_pass(bin, group, lag);
    endtask

    task automatic drain();
        while (due_cycle.size() > 0)
            @(negedge clk);
        repeat (300)
            @(negedge clk);
    endtask

    task automatic pulse_ping_clear();
        wait_until(int'(ts) + 1);
        ping_clear = 1'b1;
        model_ping_clear();
        @(negedge clk);
        ping_clear = 1'b0;
        repeat (300)
            @(negedge clk);
        next_pass = int'(ts) + 2;
    endtask

    task automatic sweep();
        int limit;
        drain();
        $display("before the sweep: %0d measurement overflows", meas_overflows);
        close_sweep = 1'b1;
        sweep_begin = int'(ts);
        sweep_last = sweep_begin;
        sweep_count = sweep_declared;
        model_lag = -1;
        for (int c = 0; c < 64; c++) begin
            if (held[c])
                model_declare(c, 1'b1, 0);
        end
        @(negedge clk);
        close_sweep = 1'b0;
        limit = int'(ts) + 20000;
        while (!sweep_done && int'(ts) < limit)
            @(negedge clk);
        if (!sweep_done)
            fail("no sweep_done");
        $display("sweep: %0d declarations in %0d cycles", sweep_declared - sweep_count, sweep_last - sweep_begin);
        if (sweep_last > sweep_begin + 600)
            fail($sformatf("sweep declarations took %0d cycles", sweep_last - sweep_begin));
        repeat (200)
            @(negedge clk);
        next_pass = int'(ts) + 2;
    endtask

    // correlator reset in the middle of a lag: everything in flight is lost and u_peak is
    // cleared again
    task automatic reset_correlator(input int lag);
        int start;
        fork
            run_lag(lag);
        join_none
        start = int'(ts);
        wait_until(start + 700);
        rst_corr_n = 1'b0;
        disable fork;
        pass_start = 1'b0;
        due_cycle.delete();
        due_code.delete();
        due_bin.delete();
        due_lag.delete();
        exp_cycle.delete();
        exp_stamp.delete();
        exp_word0.delete();
        exp_tail.delete();
        exp_meas_code.delete();
        exp_meas_lag.delete();
        exp_meas_bin.delete();
        exp_meas_sum.delete();
        exp_meas_xflag.delete();
        exp_meas_chan.delete();
        got_code.delete();
        got_lag.delete();
        got_bin.delete();
        got_sum.delete();
        got_xflag.delete();
        got_chan.delete();
        for (int c = 0; c < 64; c++)
            noise[c] = 0;
        model_ping_clear();
        repeat (20)
            @(negedge clk);
        rst_corr_n = 1'b1;
        @(negedge clk);
        if (clear_done)
            fail("clear_done high during the clear after a reset");
        while (!clear_done)
            @(negedge clk);
        for (int a = 0; a < 256; a++) begin
            if (peak_mem[a] !== 64'd0)
                fail($sformatf("u_peak word %0d not cleared after the reset", a));
        end
        repeat (50)
            @(negedge clk);
        meas_skipped = meas_overflows;
        next_pass = int'(ts) + 2;
    endtask

    // no control output is unknown once the detector is out of reset
    always @(posedge clk) begin
        if (rst_corr_n && rst_n && $isunknown({peak_men, peak_wen, peak_ren, det_valid, meas_valid, sweep_done, clear_done, ev_detection, ev_meas_overflow}))
            fail("control output unknown");
        if (rst_n && $isunknown({rpt_valid, trk_rpt_ready, ev_rpt_overflow}))
            fail("report port control unknown");
        if (rst_n && peak_men && $isunknown(peak_addr))
            fail("u_peak address unknown");
    end

    // detection check at edge 5

    int detections = 0;

    always @(posedge clk) begin
        if (rst_corr_n && ev_detection !== det_valid)
            fail("ev_detection differs from det_valid");
        if (rst_corr_n && det_valid) begin
            detections++;
            reported[det_word0[5:0]] = 1'b1;
            report_stamp[det_word0[5:0]] = int'(det_words[79:48]);
            if (exp_cycle.size() == 0) begin
                fail($sformatf("unexpected detection %h", det_word0));
            end else begin
                if (exp_cycle[0] >= 0 && exp_cycle[0] != int'(ts))
                    fail($sformatf("detection of code %0d in cycle %0d, expected %0d", det_word0[5:0], ts, exp_cycle[0]));
                if (det_word0 !== exp_word0[0])
                    fail($sformatf("word 0 %h, expected %h", det_word0, exp_word0[0]));
                if (det_words[47:0] !== exp_tail[0])
                    fail($sformatf("words 3 to 5 of code %0d: %h, expected %h", det_word0[5:0], det_words[47:0], exp_tail[0]));
                if (exp_cycle[0] >= 0 && det_words[79:48] !== 32'(exp_stamp[0]))
                    fail($sformatf("timestamp %0d, expected %0d", det_words[79:48], exp_stamp[0]));
                if (exp_cycle[0] < 0)
                    sweep_last = int'(ts);
                if (exp_cycle[0] < 0 && (int'(det_words[79:48]) < sweep_begin || int'(det_words[79:48]) > int'(ts) - 5))
                    fail($sformatf("sweep timestamp %0d outside %0d to %0d", det_words[79:48], sweep_begin, ts - 5));
                void'(exp_cycle.pop_front());
                void'(exp_stamp.pop_front());
                void'(exp_word0.pop_front());
                void'(exp_tail.pop_front());
            end
        end else if (rst_corr_n && exp_cycle.size() > 0 && exp_cycle[0] >= 0 && exp_cycle[0] < int'(ts)) begin
            fail($sformatf("missing detection %h due in cycle %0d", exp_word0[0], exp_cycle[0]));
            void'(exp_cycle.pop_front());
            void'(exp_stamp.pop_front());
            void'(exp_word0.pop_front());
            void'(exp_tail.pop_front());
        end
    end

    // measurement requests, taken like meas_assoc with a busy time after each; a request is
    // made at the prefetch, before the model declares, so both sides are matched in order later

    always @(posedge clk) begin
        if (rst_corr_n && ev_meas_overflow)
            meas_overflows++;
        if (rst_corr_n && meas_valid && detector_meas_ready) begin
            meas_taken++;
            measured[meas_code] = 1'b1;
            got_code.push_back(int'(meas_code));
            got_lag.push_back(int'(meas_lag));
            got_bin.push_back(int'(meas_bin));
            got_sum.push_back(int'(meas_sum));
            got_xflag.push_back(int'(meas_xflag));
            got_chan.push_back(meas_chan);
            meas_ready <= 1'b0;
            meas_busy_count <= MEAS_BUSY;
        end else if (meas_busy_count > 1) begin
            meas_busy_count <= meas_busy_count - 1;
        end else if (meas_busy_count == 1) begin
            meas_busy_count <= 0;
            meas_ready <= 1'b1;
        end
    end

    always @(negedge clk) begin
        while (got_code.size() > 0 && exp_meas_code.size() > 0) begin
            if (exp_meas_code[0] == got_code[0] && exp_meas_lag[0] == got_lag[0] && exp_meas_bin[0] == got_bin[0]) begin
                if (got_sum[0] != exp_meas_sum[0] || got_xflag[0] != exp_meas_xflag[0])
                    fail($sformatf("measurement of code %0d: sum %0d flag %0d", got_code[0], got_sum[0], got_xflag[0]));
                if (got_chan[0] !== exp_meas_chan[0])
                    fail($sformatf("channel data of code %0d", got_code[0]));
                void'(got_code.pop_front());
                void'(got_lag.pop_front());
                void'(got_bin.pop_front());
                void'(got_sum.pop_front());
                void'(got_xflag.pop_front());
                void'(got_chan.pop_front());
            end else begin
                meas_skipped++;
            end
            void'(exp_meas_code.pop_front());
            void'(exp_meas_lag.pop_front());
            void'(exp_meas_bin.pop_front());
            void'(exp_meas_sum.pop_front());
            void'(exp_meas_xflag.pop_front());
            void'(exp_meas_chan.pop_front());
        end
    end

    // per code since clear_declared(): reports and measurement hand-overs with their flags, the cycle
    // of the latest read of any of the code's four words in u_peak, the lag of the first hand-over and
    // the last read before it, and for a declaration whose pass also holds a new peak the cycle of the
    // new peak's first channel-data write. A request can be taken before its pass's result arrives.
    int          report_count [64];
    int          report_flag [64];
    int          report_sweep [64];
    int          handover_count [64];
    int          handover_flag [64];
    int          last_read [64];
    int          renew_write [64];
    int          handover_lag [64];
    int          handover_read [64];

    always @(posedge clk) begin
        if (rst_corr_n && peak_men && peak_ren && !peak_wen)
            last_read[peak_addr[7:2]] = int'(ts);
        if (rst_corr_n && peak_men && peak_wen && peak_addr[1:0] != 2'd0 && renew_armed[peak_addr[7:2]]) begin
            renew_write[peak_addr[7:2]] = int'(ts);
            renew_armed[peak_addr[7:2]] = 1'b0;
        end
        if (rst_corr_n && meas_valid && detector_meas_ready) begin
            handover_count[meas_code]++;
            handover_flag[meas_code] = int'(meas_xflag);
            if (handover_count[meas_code] == 1) begin
                handover_lag[meas_code] = int'(meas_lag);
                handover_read[meas_code] = last_read[meas_code];
            end
        end
        if (rst_corr_n && det_valid) begin
            report_count[det_word0[5:0]]++;
            report_flag[det_word0[5:0]] = int'(det_word0[11]);
            report_sweep[det_word0[5:0]] = int'(det_word0[10]);
        end
    end

    task automatic clear_declared();
        for (int c = 0; c < 64; c++) begin
            model_count[c] = 0;
            model_flag[c] = -1;
            model_peak_lag[c] = -1;
            model_at_lag[c] = -2;
            renew_cycle[c] = -1;
            renew_peak_lag[c] = -1;
            renew_armed[c] = 1'b0;
            report_count[c] = 0;
            report_flag[c] = -1;
            report_sweep[c] = -1;
            handover_count[c] = 0;
            handover_flag[c] = -1;
            handover_lag[c] = -1;
            renew_write[c] = -1;
            handover_read[c] = -1;
        end
        renewed = 0;
    endtask

    // report port: words on clk_rpt, exact latency without contention

    reg  [15:0]  rpt_expected [$];
    int          rpt_first_due [$];
    int          rpt_words = 0;
    int          rpt_reports = 0;
    int          rpt_last_cycle = -100;
    int          rpt_overflows = 0;
    int          word_index = 0;

    always @(posedge clk) begin
        // a report lost to a full queue is the newest one
        if (rst_n && ev_rpt_overflow) begin
            rpt_overflows++;
            void'(rpt_first_due.pop_back());
            repeat (6)
                void'(rpt_expected.pop_back());
        end
        if (rst_corr_n && det_valid) begin
            rpt_first_due.push_back(det_word0[10] ? -1 : int'(det_words[79:48]));
            rpt_expected.push_back(det_word0);
            rpt_expected.push_back(det_words[79:64]);
            rpt_expected.push_back(det_words[63:48]);
            rpt_expected.push_back(det_words[47:32]);
            rpt_expected.push_back(det_words[31:16]);
            rpt_expected.push_back(det_words[15:0]);
        end
    end

    always @(posedge clk) begin
        if (rst_n && ts[0]) begin
            if (!rpt_valid && rpt_data !== 16'd0)
                fail("rpt_data not zero while rpt_valid is low");
            if (rpt_valid) begin
                rpt_words++;
                if (rpt_expected.size() == 0) begin
                    fail($sformatf("unexpected report word %h", rpt_data));
                end else begin
                    if (rpt_data !== rpt_expected[0])
                        fail($sformatf("report word %0d is %h, expected %h", word_index, rpt_data, rpt_expected[0]));
                    if (word_index == 0) begin
                        rpt_reports++;
                        if (rpt_first_due[0] >= 0) begin
                            if (rpt_last_cycle <= rpt_first_due[0] + 5 && int'(ts) != rpt_first_due[0] + 7)
                                fail($sformatf("first word in cycle %0d, %0d cycles after the timestamp", ts, int'(ts) - rpt_first_due[0]));
                            if (rpt_last_cycle > rpt_first_due[0] + 5 && int'(ts) != rpt_last_cycle + 2)
                                fail("queued report did not follow the previous one");
                        end
                        void'(rpt_first_due.pop_front());
                    end
                    void'(rpt_expected.pop_front());
                end
                word_index = word_index == 5 ? 0 : word_index + 1;
                rpt_last_cycle = int'(ts);
            end else if (word_index != 0) begin
                fail("report interrupted");
            end
        end
    end

    // phases

    task automatic check_totals(input string phase);
        if (exp_cycle.size() != 0)
            fail($sformatf("%s: %0d detections not made", phase, exp_cycle.size()));
        // every request has been handed over once sweep_done is seen, so the rest were dropped
        meas_skipped += exp_meas_code.size();
        exp_meas_code.delete();
        exp_meas_lag.delete();
        exp_meas_bin.delete();
        exp_meas_sum.delete();
        exp_meas_xflag.delete();
        exp_meas_chan.delete();
        if (got_code.size() != 0 || meas_skipped != meas_overflows)
            fail($sformatf("%s: %0d measurements unmatched, %0d skipped, %0d overflow events", phase, got_code.size(), meas_skipped, meas_overflows));
        if (rpt_expected.size() != 0)
            fail($sformatf("%s: %0d report words not sent", phase, rpt_expected.size()));
        $display("%s: %0d passes, %0d declarations (%0d by the sweep, %0d cross-code, %0d of disabled codes), %0d measured, %0d report words, %0d report and %0d measurement overflows",
                 phase, passes, declared, sweep_declared, flagged, suppressed, meas_taken, rpt_words, rpt_overflows, meas_overflows);
    endtask

    task automatic clear_targets();
        target_code.delete();
        target_lag.delete();
        target_bin.delete();
        target_amp.delete();
    endtask

    task automatic add_target(input int code, input int lag, input int bin, input int amp);
        target_code.push_back(code);
        target_lag.push_back(lag);
        target_bin.push_back(bin);
        target_amp.push_back(amp);
    endtask

    // enable changes timed from the read of a code's word 0. The bit changes at the negedge
    // of the read cycle plus the delay, so a delay of 0 stands for a register that already
    // holds the new value in the read cycle.
    bit          watch_armed [64];
    int          watch_delay [64];
    bit          watch_value [64];
    int          watch_read [64];

    always @(negedge clk) begin
        for (int c = 0; c < 64; c++) begin
            if (watch_armed[c]) begin
                if (watch_read[c] < 0 && peak_men && peak_ren && peak_addr == {6'(c), 2'd0})
                    watch_read[c] = int'(ts);
                if (watch_read[c] >= 0 && int'(ts) == watch_read[c] + watch_delay[c]) begin
                    cfg_code_en[c] = watch_value[c];
                    watch_armed[c] = 1'b0;
                end
            end
        end
    end

    task automatic arm_watch(input int code, input int delay, input bit value);
        watch_armed[code] = 1'b1;
        watch_delay[code] = delay;
        watch_value[code] = value;
        watch_read[code] = -1;
    endtask

    task automatic check_watches(input string phase);
        for (int c = 0; c < 64; c++) begin
            if (watch_armed[c])
                fail($sformatf("%s: word 0 of code %0d not read", phase, c));
            watch_armed[c] = 1'b0;
        end
    endtask

    task automatic set_enable(input int code, input bit value);
        cfg_code_en[code] = value;
        model_enable[code] = value;
    endtask

    task automatic enable_all();
        cfg_code_en = {64{1'b1}};
        for (int c = 0; c < 64; c++)
            model_enable[c] = 1'b1;
    endtask

    task automatic clear_records();
        for (int c = 0; c < 64; c++) begin
            reported[c] = 1'b0;
            measured[c] = 1'b0;
            report_stamp[c] = -1;
        end
    endtask

    // declared codes, measured and reported as expected
    task automatic check_codes(input string phase, input int codes [$], input bit expect_report [$]);
        for (int n = 0; n < codes.size(); n++) begin
            if (!measured[codes[n]])
                fail($sformatf("%s: code %0d not measured", phase, codes[n]));
            if (expect_report[n] && !reported[codes[n]])
                fail($sformatf("%s: code %0d not reported", phase, codes[n]));
            if (!expect_report[n] && reported[codes[n]])
                fail($sformatf("%s: code %0d reported while disabled", phase, codes[n]));
        end
    endtask

    task automatic clear_spikes();
        spike_code.delete();
        spike_lag.delete();
        spike_bin.delete();
        spike_sum.delete();
    endtask

    task automatic add_spike(input int code, input int lag, input int bin, input int total);
        spike_code.push_back(code);
        spike_lag.push_back(lag);
        spike_bin.push_back(bin);
        spike_sum.push_back(total);
    endtask

    // burst of every group in which passes also hold new peaks of the codes they declare. Every code
    // peaks at lag 500 in bin 1, with its own amplitude so that some are flagged as cross-code, and is
    // declared in the bin-2 pass of its group at lag 502. The codes with code % stride = 0 are above
    // the threshold again there, so that pass also holds their new peak: the declared peak counts as
    // not held. meas_assoc takes the requests. Each declaration must have one hand-over with the
    // declared peak's code, lag, bin, sum and channel data and the reported flag, and no
    // MEAS_OVERFLOW may be set. The margin printed for each such declaration is the cycles from the
    // last read of the code's words before its hand-over to the new peak's first channel-data write.
    task automatic declare_and_hold(input string phase, input int stride);
        int expected;
        int overflows_before;
        int skipped_before;
        int margin;
        int smallest;
        int smallest_code;
        int measured_renewed;
        cfg_groups = GROUP_COUNT[3:0];
        cfg_hold = 4'd2;
        cfg_thr = 8'h30;
        cfg_noise_min = 16'h0100;
        cfg_nshift = 4'd2;
        cfg_xfrac = 8'hC0;
        data_mode = 0;
        noise_amp = 1500;
        measure_in_unit = 1'b1;
        pulse_ping_clear();
        clear_records();
        clear_targets();
        clear_spikes();
        expected = 0;
        for (int c = 0; c < 64; c++) begin
            add_target(c, 500, 1, 150000 + ((37 * c) % 64) * 1600);
            if (c % stride == 0) begin
                add_target(c, 502, 2, 30000);
                expected++;
            end
        end
        // the noise levels of the phases before come down first
        for (int lag = 486; lag <= 495; lag++)
            run_lag(lag);
        cfg_nshift = 4'd8;
        clear_declared();
        overflows_before = meas_overflows;
        skipped_before = meas_skipped;
        for (int lag = 496; lag <= 506; lag++)
            run_lag(lag);
        drain();

        if (renewed != expected)
            fail($sformatf("%s: stimulus: %0d declarations with a new peak in their pass, expected %0d", phase, renewed, expected));
        for (int c = 0; c < 64; c++) begin
            if (model_count[c] != (c % stride == 0 ? 2 : 1))
                fail($sformatf("%s: stimulus: code %0d declared %0d times by the model", phase, c, model_count[c]));
        end

        if (meas_overflows != overflows_before)
            fail($sformatf("%s: %0d MEAS_OVERFLOW events", phase, meas_overflows - overflows_before));
        for (int c = 0; c < 64; c++) begin
            if (renew_cycle[c] >= 0 && handover_lag[c] != renew_peak_lag[c] && handover_count[c] < model_count[c])
                fail($sformatf("%s: code %0d declared at lag 502 (peak at lag %0d) while its pass holds a new peak, and not measured", phase, c, renew_peak_lag[c]));
            else if (renew_cycle[c] >= 0 && handover_lag[c] != renew_peak_lag[c])
                fail($sformatf("%s: code %0d declared at lag 502 (peak at lag %0d) while its pass holds a new peak, and measured with lag %0d", phase, c, renew_peak_lag[c], handover_lag[c]));
            if (handover_count[c] != model_count[c])
                fail($sformatf("%s: code %0d declared %0d times, measured %0d times", phase, c, model_count[c], handover_count[c]));
            else if (report_count[c] != model_count[c])
                fail($sformatf("%s: code %0d declared %0d times, reported %0d times", phase, c, model_count[c], report_count[c]));
            else if (handover_flag[c] != report_flag[c])
                fail($sformatf("%s: code %0d measured with cross-code flag %0d, reported with %0d", phase, c, handover_flag[c], report_flag[c]));
        end
        if (meas_skipped != skipped_before || got_code.size() != 0)
            fail($sformatf("%s: %0d measurements not of the declared peak in declaration order", phase, meas_skipped - skipped_before + got_code.size()));

        smallest = 1 << 30;
        smallest_code = -1;
        measured_renewed = 0;
        for (int c = 0; c < 64; c++) begin
            if (renew_cycle[c] >= 0 && handover_lag[c] == renew_peak_lag[c] && renew_write[c] >= 0) begin
                measured_renewed++;
                margin = renew_write[c] - handover_read[c];
                if (DEBUG)
                    $display("%s: code %0d margin %0d", phase, c, margin);
                if (margin < smallest) begin
                    smallest = margin;
                    smallest_code = c;
                end
            end
        end
        if (smallest_code >= 0)
            $display("%s: %0d of %0d declarations that meet a new peak in their pass measured; smallest margin %0d cycles from the last read of the declared peak to the new peak's write (code %0d)",
                     phase, measured_renewed, renewed, smallest, smallest_code);
        else
            $display("%s: none of %0d declarations that meet a new peak in their pass measured", phase, renewed);

        sweep();
        check_totals(phase);
        measure_in_unit = 1'b0;
        cfg_xfrac = 8'h40;
        clear_targets();
    endtask

    // lags that each phase of the GROUPS changes computes, and the groups of each; 0 for a lag that is
    // not computed, as after OVERRUN
    int plan_groups [16384];

    task automatic plan(input int first, input int last, input int groups);
        for (int l = first; l <= last; l++)
            plan_groups[l] = groups;
    endtask

    // GROUPS changes between lags: code LANES + 5 of group 1 holds a peak at lag 519 (bin 2), and the
    // plan leaves its group out of later lags for more than eight computed lags. Code 5 of group 0
    // carries the spikes that decide its flag. The code is declared once, in a bin-2 pass of
    // declare_lag or by the sweep after lag last, with the flag that the specification's rule gives.
    task automatic gap_phase(input string phase, input int hold, input int last, input bit by_sweep,
                             input int declare_lag, input int expect_flag);
        int code;
        code = LANES + 5;
        cfg_groups = 4'd2;
        cfg_hold = 4'(hold);
        cfg_thr = 8'h30;
        cfg_noise_min = 16'h0100;
        cfg_nshift = 4'd2;
        cfg_xfrac = 8'h40;
        data_mode = 0;
        noise_amp = 300;
        pulse_ping_clear();
        clear_records();
        clear_targets();
        for (int lag = 506; lag <= 513; lag++)
            run_lag(lag);
        cfg_nshift = 4'd8;
        clear_declared();
        for (int lag = 514; lag <= last; lag++) begin
            if (plan_groups[lag] > 0) begin
                cfg_groups = 4'(plan_groups[lag]);
                run_lag(lag);
            end
        end
        sweep();
        check_totals(phase);

        if (model_count[code] != 1 || model_peak_lag[code] != 519 || model_at_lag[code] != declare_lag || model_flag[code] != expect_flag)
            fail($sformatf("%s: stimulus: the model declares code %0d %0d time(s), the last with peak lag %0d in lag %0d and flag %0d",
                           phase, code, model_count[code], model_peak_lag[code], model_at_lag[code], model_flag[code]));
        if (report_count[code] != 1 || handover_count[code] != 1)
            fail($sformatf("%s: code %0d reported %0d and measured %0d time(s), expected once", phase, code, report_count[code], handover_count[code]));
        if (report_flag[code] != expect_flag)
            fail($sformatf("%s: code %0d, peak at lag 519, declared %s reported with cross-code flag %0d, expected %0d",
                           phase, code, by_sweep ? "by the sweep" : $sformatf("in lag %0d", declare_lag), report_flag[code], expect_flag));
        if (handover_flag[code] != expect_flag)
            fail($sformatf("%s: code %0d measured with cross-code flag %0d, expected %0d", phase, code, handover_flag[code], expect_flag));
        if (report_count[code] == 1 && report_sweep[code] != int'(by_sweep))
            fail($sformatf("%s: code %0d reported with SWEEP %0d", phase, code, report_sweep[code]));
        for (int l = 0; l < 16384; l++)
            plan_groups[l] = 0;
        clear_spikes();
        cfg_groups = GROUP_COUNT[3:0];
    endtask

    int declared_before;
    int taken_before;
    int meas_overflows_before;
    int rpt_overflows_before;
    int first_taken;
    int first_meas_overflows;
    int first_declared;
    int first_rpt_overflows;
    int code_list [$];
    bit report_list [$];

    initial begin
        for (int c = 0; c < 64; c++)
            noise[c] = 0;
        model_ping_clear();
        enable_all();
        clear_records();
        clear_declared();

        #1;
        rst_n = 1'b0;
        rst_corr_n = 1'b0;
        repeat (5)
            @(negedge clk);
        rst_n = 1'b1;
        rst_corr_n = 1'b1;
        while (!clear_done)
            @(negedge clk);
        for (int a = 0; a < 256; a++) begin
            if (peak_mem[a] !== 64'd0)
                fail($sformatf("u_peak word %0d not cleared", a));
        end
        if (int'(ts) > 262)
            fail($sformatf("reset clear took %0d cycles", ts));

        // arrivals, a cross-code sidelobe, a stronger bin in the lag that ends a hold, sweep
        pulse_ping_clear();
        clear_targets();
        add_target(5, 20, 1, 200000);
        add_target(5 + LANES, 20, 1, 20000);
        add_target(63, 24, 2, 150000);
        add_target(1, 22, 0, 60000);
        add_target(1, 24, 2, 90000);
        add_target(2 * LANES + 3, 21, 2, 80000);
        add_target(2 * LANES + 3, 23, 0, 30000);
        add_target(0, 33, 1, 120000);
        add_target(40, 32, 1, 70000);
        add_target(2, 27, 0, 40000);
        add_target(2 * LANES + 6, 28, 0, 250000);
        for (int lag = 16; lag <= 33; lag++)
            run_lag(lag);
        sweep();
        check_totals("arrivals");
        if (flagged < 3 || sweep_declared == 0)
            fail($sformatf("%0d cross-code flags and %0d sweep declarations", flagged, sweep_declared));

        // one group: every pass revisits the codes of the previous one
        cfg_groups = 4'd1;
        cfg_hold = 4'd0;
        pulse_ping_clear();
        clear_targets();
        add_target(0, 100, 0, 100000);
        add_target(LANES - 1, 101, 2, 100000);
        add_target(LANES - 1, 104, 1, 140000);
        add_target(3, 108, 1, 50000);
        for (int lag = 98; lag <= 110; lag++)
            run_lag(lag);
        sweep();
        check_totals("one group");

        // longest hold, a new peak in every pass, then declarations while the sums fall
        cfg_groups = GROUP_COUNT[3:0];
        cfg_hold = 4'd9;
        cfg_thr = 8'd0;
        cfg_nshift = 4'd2;
        pulse_ping_clear();
        data_mode = 1;
        taken_before = meas_taken;
        meas_overflows_before = meas_overflows;
        declared_before = declared;
        rpt_overflows_before = rpt_overflows;
        for (int lag = 200; lag <= 203; lag++)
            run_lag(lag);
        data_mode = 2;
        for (int lag = 204; lag <= 212; lag++)
            run_lag(lag);
        sweep();
        check_totals("every lane");
        first_taken = meas_taken - taken_before;
        first_meas_overflows = meas_overflows - meas_overflows_before;
        first_declared = declared - declared_before;
        first_rpt_overflows = rpt_overflows - rpt_overflows_before;

        // after a per-ping clear only new peaks are declared; the noise level comes down first
        cfg_hold = 4'd3;
        cfg_thr = 8'h30;
        cfg_nshift = 4'd1;
        data_mode = 0;
        pulse_ping_clear();
        clear_targets();
        add_target(9, 51, 2, 90000);
        for (int lag = 40; lag <= 44; lag++)
            run_lag(lag);
        cfg_nshift = 4'd8;
        declared_before = declared;
        for (int lag = 50; lag <= 55; lag++)
            run_lag(lag);
        sweep();
        check_totals("second ping");
        if (declared != declared_before + 1)
            fail("second ping should declare code 9 alone");

        // a correlator reset in the middle of a lag, then a ping that finds nothing left over
        reset_correlator(60);
        cfg_nshift = 4'd8;
        pulse_ping_clear();
        clear_targets();
        add_target(2, 71, 1, 100000);
        declared_before = declared;
        for (int lag = 70; lag <= 74; lag++)
            run_lag(lag);
        sweep();
        check_totals("after reset");
        if (declared != declared_before + 1)
            fail("the ping after the reset should declare code 2 alone");

        // disabled codes are declared inside and measured but not reported. Lanes 0, 2 and 3
        // hold a disabled code in one group and an enabled one in the other, and each pass
        // declares after the next pass has started.
        cfg_hold = 4'd3;
        cfg_thr = 8'h30;
        cfg_nshift = 4'd8;
        pulse_ping_clear();
        clear_targets();
        clear_records();
        set_enable(LANES, 1'b0);
        set_enable(LANES + 2, 1'b0);
        set_enable(3, 1'b0);
        set_enable(4, 1'b0);
        add_target(0, 81, 0, 120000);
        add_target(LANES, 81, 0, 120000);
        add_target(2, 81, 1, 120000);
        add_target(LANES + 2, 81, 1, 120000);
        add_target(3, 81, 2, 110000);
        add_target(LANES + 3, 81, 2, 110000);
        add_target(4, 88, 1, 100000);
        add_target(LANES + 4, 88, 1, 100000);
        declared_before = declared;
        for (int lag = 78; lag <= 88; lag++)
            run_lag(lag);
        drain();
        code_list = {0, LANES, 2, LANES + 2, 3, LANES + 3};
        foreach (code_list[n]) begin
            if (peak_mem[4 * code_list[n]][63] !== 1'b0)
                fail($sformatf("code %0d still held after its declaration", code_list[n]));
        end
        if (peak_mem[16][63] !== 1'b1 || peak_mem[4 * (LANES + 4)][63] !== 1'b1)
            fail("codes 4 and LANES + 4 not held before the sweep");
        sweep();
        check_totals("disabled codes");
        code_list = {0, LANES, 2, LANES + 2, 3, LANES + 3, 4, LANES + 4};
        report_list = {1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
        check_codes("disabled codes", code_list, report_list);
        if (declared != declared_before + 8)
            fail($sformatf("disabled codes: %0d declarations, expected 8", declared - declared_before));
        enable_all();

        // enable written next to the read of word 0, in a pass and in the sweep. A new value
        // held in the read cycle applies and one a cycle later does not. A sweep report carries
        // the read cycle as its timestamp.
        pulse_ping_clear();
        clear_targets();
        clear_records();
        set_enable(5, 1'b0);
        set_enable(LANES + 5, 1'b0);
        set_enable(3, 1'b0);
        set_enable(LANES + 3, 1'b0);
        add_target(1, 91, 1, 120000);
        add_target(5, 91, 0, 120000);
        add_target(LANES + 1, 91, 2, 120000);
        add_target(LANES + 5, 91, 1, 120000);
        add_target(2, 96, 1, 100000);
        add_target(LANES + 2, 96, 1, 100000);
        add_target(3, 96, 1, 100000);
        add_target(LANES + 3, 96, 1, 100000);
        for (int lag = 89; lag <= 93; lag++)
            run_lag(lag);
        for (int bin = 0; bin < 3; bin++) begin
            for (int group = 0; group < GROUP_COUNT; group++) begin
                if (bin == 2 && group == 0) begin
                    arm_watch(1, 0, 1'b0);
                    arm_watch(5, 0, 1'b1);
                    arm_watch(LANES + 1, 1, 1'b0);
                    arm_watch(LANES + 5, 1, 1'b1);
                    model_enable[1] = 1'b0;
                    model_enable[5] = 1'b1;
                end
                run_pass(bin, group, 94);
            end
        end
        for (int lag = 95; lag <= 96; lag++)
            run_lag(lag);
        drain();
        check_watches("pass fetch");
        arm_watch(2, 0, 1'b0);
        arm_watch(3, 0, 1'b1);
        arm_watch(LANES + 2, 1, 1'b0);
        arm_watch(LANES + 3, 1, 1'b1);
        model_enable[2] = 1'b0;
        model_enable[3] = 1'b1;
        sweep();
        check_watches("sweep fetch");
        check_totals("enable timing");
        code_list = {1, 5, LANES + 1, LANES + 5, 2, 3, LANES + 2, LANES + 3};
        report_list = {1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
        check_codes("enable timing", code_list, report_list);
        if (report_stamp[3] != watch_read[3] || report_stamp[LANES + 2] != watch_read[LANES + 2])
            fail($sformatf("sweep timestamps %0d and %0d, word 0 read in cycles %0d and %0d", report_stamp[3], report_stamp[LANES + 2], watch_read[3], watch_read[LANES + 2]));
        enable_all();

        // every-lane ping again with four codes enabled, which must give the same declarations
        // and measurements and no report overflow
        cfg_hold = 4'd9;
        cfg_thr = 8'd0;
        cfg_nshift = 4'd2;
        pulse_ping_clear();
        clear_records();
        cfg_code_en = 64'h8000_0000_0001_0101;
        for (int c = 0; c < 64; c++)
            model_enable[c] = cfg_code_en[c];
        taken_before = meas_taken;
        meas_overflows_before = meas_overflows;
        declared_before = declared;
        rpt_overflows_before = rpt_overflows;
        data_mode = 1;
        for (int lag = 200; lag <= 203; lag++)
            run_lag(lag);
        data_mode = 2;
        for (int lag = 204; lag <= 212; lag++)
            run_lag(lag);
        sweep();
        check_totals("every lane, four codes enabled");
        if (declared - declared_before != first_declared || meas_taken - taken_before != first_taken || meas_overflows - meas_overflows_before != first_meas_overflows)
            fail($sformatf("%0d declarations, %0d measured, %0d measurement overflows, against %0d, %0d and %0d with every code enabled",
                           declared - declared_before, meas_taken - taken_before, meas_overflows - meas_overflows_before, first_declared, first_taken, first_meas_overflows));
        if (rpt_overflows != rpt_overflows_before || first_rpt_overflows == 0)
            fail($sformatf("%0d report overflows with four codes enabled, %0d with all", rpt_overflows - rpt_overflows_before, first_rpt_overflows));
        for (int c = 0; c < 64; c++) begin
            if (reported[c] && !cfg_code_en[c])
                fail($sformatf("disabled code %0d reported", c));
            if (!reported[c] && cfg_code_en[c])
                fail($sformatf("enabled code %0d not reported", c));
        end
        data_mode = 0;
        enable_all();

        // burst of every group: each code peaks on lag 300 and is declared in a bin-2 pass of lag 302,
        // and meas_assoc takes the requests. The first lags bring the noise levels of the last phase
        // down with a short time constant.
        cfg_groups = GROUP_COUNT[3:0];
        cfg_hold = 4'd2;
        cfg_thr = 8'h30;
        cfg_nshift = 4'd2;
        measure_in_unit = 1'b1;
        pulse_ping_clear();
        clear_records();
        clear_targets();
        for (int c = 0; c < 64; c++)
            add_target(c, 300, 1, 200000);
        for (int lag = 280; lag <= 295; lag++)
            run_lag(lag);
        cfg_nshift = 4'd8;
        taken_before = meas_taken;
        meas_overflows_before = meas_overflows;
        declared_before = declared;
        for (int lag = 296; lag <= 303; lag++)
            run_lag(lag);
        drain();
        if (meas_overflows != meas_overflows_before)
            fail($sformatf("burst of every group: %0d measurement overflows", meas_overflows - meas_overflows_before));
        if (declared - declared_before != 64 || meas_taken - taken_before != 64)
            fail($sformatf("burst of every group: %0d declarations and %0d measured, expected 64 of each",
                           declared - declared_before, meas_taken - taken_before));
        for (int c = 0; c < 64; c++) begin
            if (!measured[c])
                fail($sformatf("burst of every group: code %0d declared but not measured", c));
        end
        sweep();
        check_totals("burst of every group");
        measure_in_unit = 1'b0;

        // declarations whose pass also holds a new peak of the same code, in the burst of every group
        declare_and_hold("declare and hold again, every code", 1);
        declare_and_hold("declare and hold again, every third code", 3);

        // GROUPS leaves the group of code LANES + 5 out of more than eight lags while it holds its peak
        // at lag 519, and the flag hangs on lags computed before. Code 5's sum at lag 520 sets the flag
        // at XFRAC 0x40 if P < (M x 64) >> 8: 70,867 < 114,108.
        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, 2);
        plan(521, 545, 1);
        plan(546, 548, 2);
        gap_phase("group left out, pass", 2, 548, 1'b0, 546, 1);

        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, 2);
        plan(521, 530, 1);
        gap_phase("group left out, sweep", 2, 530, 1'b1, -1, 1);

        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, 2);
        plan(521, 526, 1);
        plan(534, 545, 1);
        plan(546, 548, 2);
        gap_phase("group left out, lags 527 to 533 not computed", 2, 548, 1'b0, 546, 1);

        // the group back for lags 523 and 524, inside the hold of 6
        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, 2);
        plan(521, 522, 1);
        plan(523, 524, 2);
        plan(525, 545, 1);
        plan(546, 548, 2);
        gap_phase("group left out, brought back, left out again", 6, 548, 1'b0, 546, 1);

        // the group left out of lag 521 alone: the fold of its codes comes while the passes of lag 522
        // already hold them in their entries, and must pass over them
        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, 2);
        plan(521, 521, 1);
        plan(522, 530, 2);
        gap_phase("group left out of one lag", 2, 530, 1'b0, 522, 1);

        // every group but the first left out, with every code of them holding a peak, so that the fold
        // compares the most codes that it can meet before the next lag is stored
        for (int c = LANES; c < 64; c++)
            add_spike(c, 519, 2, 70867);
        add_spike(5, 520, 1, 456432);
        plan(514, 520, GROUP_COUNT);
        plan(521, 545, 1);
        plan(546, 548, GROUP_COUNT);
        gap_phase("every group but the first left out", 2, 548, 1'b0, 546, 1);

        // controls that must leave the flag clear: code 5 at lag 520 exactly at the limit,
        // (283,468 x 64) >> 8 = 70,867, not above P; and lag 520 never computed while lags 528, 536
        // and 544, of the same index modulo 8, hold code 5's strong sums
        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 520, 1, 283468);
        plan(514, 520, 2);
        plan(521, 545, 1);
        plan(546, 548, 2);
        gap_phase("group left out, flag at its limit", 2, 548, 1'b0, 546, 0);

        add_spike(LANES + 5, 519, 2, 70867);
        add_spike(5, 528, 1, 456432);
        add_spike(5, 536, 1, 456432);
        add_spike(5, 544, 1, 456432);
        plan(514, 519, 2);
        plan(521, 545, 1);
        plan(546, 548, 2);
        gap_phase("group left out, lag 520 not computed", 2, 548, 1'b0, 546, 0);
        cfg_hold = 4'd2;

        if (detections == 0 || meas_taken == 0)
            fail("nothing declared");
        if (errors == 0)
            $display("detector test passed: %0d lanes, offset %0d", LANES, OFFSET);
        else
            $error("detector test failed with %0d errors", errors);
        $finish;
    end

    initial begin
        repeat (2000000)
            @(posedge clk);
        $error("timeout");
        $finish;
    end

endmodule
