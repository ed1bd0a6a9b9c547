`timescale 1ns/1ps

module report_monitor (
    input             clk,
    input             rst_n,
    input             rpt_clk,
    input      [15:0] rpt_data,
    input             rpt_valid,
    input      [63:0] timestamp
);

    localparam integer MAX_REPORTS = 1024;

    real        period_ns = 8.333;
    reg         enabled = 1'b0;
    reg         cut_allowed = 1'b0;
    reg         quiet_required = 1'b0;

    // reports seen at the pads
    reg  [15:0] seen_word [0:MAX_REPORTS-1][0:7];
    integer     seen_length [0:MAX_REPORTS-1];
    longint     seen_first [0:MAX_REPORTS-1];
    longint     seen_last [0:MAX_REPORTS-1];
    integer     seen_count = 0;

    // reports that must be seen
    reg  [15:0] expected_word [0:MAX_REPORTS-1][0:7];
    reg  [15:0] expected_mask [0:MAX_REPORTS-1];
    integer     expected_required = 0;
    integer     expected_length [0:MAX_REPORTS-1];
    integer     expected_count = 0;

    // report being received
    reg  [15:0] current_word [0:7];
    integer     current_length = 0;
    integer     current_index = 0;
    longint     current_first = 0;

    // timing of the report clock and the words
    real        last_rise = -1.0;
    real        last_change = -1.0;
    reg         changed = 1'b0;
    longint     previous_last = -100;

    integer     latency_max_clean = -1;
    integer     latency_checks = 0;
    integer     detections = 0;
    integer     tracks = 0;
    integer     misses = 0;
    integer     last_track_target = -1;
    longint     last_track_first = -1;

    integer     i;
    integer     j;

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            current_word[i] = 16'd0;
        end
    end

    task automatic miss(input string text);
        misses = misses + 1;
        if (misses <= 20) begin
            $display("MISS: %0.1f ns: %s", $realtime, text);
        end
    endtask

    task automatic clear_lists;
        seen_count = 0;
        expected_count = 0;
        expected_required = 0;
        current_index = 0;
        previous_last = -100;
    endtask

    task automatic expect_report(input integer length, input [15:0] mask, input [15:0] w0, input [15:0] w1,
                                 input [15:0] w2, input [15:0] w3, input [15:0] w4, input [15:0] w5,
                                 input [15:0] w6, input [15:0] w7);
        if (expected_count < MAX_REPORTS) begin
            expected_length[expected_count] = length;
            expected_mask[expected_count] = mask;
            expected_word[expected_count][0] = w0;
            expected_word[expected_count][1] = w1;
            expected_word[expected_count][2] = w2;
            expected_word[expected_count][3] = w3;
            expected_word[expected_count][4] = w4;
            expected_word[expected_count][5] = w5;
            expected_word[expected_count][6] = w6;
            expected_word[expected_count][7] = w7;
            expected_count = expected_count + 1;
            if (!mask[15]) begin
                expected_required = expected_required + 1;
            end
        end
    endtask

    // word changes: hold after the report clock and the forwarded clock offset
    always @(rpt_data or rpt_valid) begin
        if (rst_n) begin
            if (enabled && !cut_allowed && last_rise >= 0.0 && $realtime - last_rise < 1.0) begin
                miss($sformatf("rpt_data changed %0.3f ns after rpt_clk rose (hold 1.0 ns)", $realtime - last_rise));
            end
            last_change = $realtime;
            changed = 1'b1;
        end
    end

    // a detection report's latency against its own timestamp
    task automatic check_latency;
        longint stamp;
        longint latency;
        reg     clean;
        reg     sweep;
        stamp = {current_word[1], current_word[2]};
        latency = (current_first - stamp) & 64'hFFFF_FFFF;
        sweep = current_word[0][10];
        clean = (previous_last + 2 <= stamp + 7);
        latency_checks = latency_checks + 1;
        if (clean && !sweep) begin
            if (latency != 7) begin
                miss($sformatf("detection of code %0d left %0d cycles after its timestamp %0d, not 7", current_word[0][5:0], latency, stamp));
            end
            if (latency > latency_max_clean) begin
                latency_max_clean = 32'(latency);
            end
        end else if (clean) begin
            if (latency < 7 || latency > 8) begin
                miss($sformatf("sweep declaration of code %0d left %0d cycles after its timestamp %0d", current_word[0][5:0], latency, stamp));
            end
        end else if (latency < 7 || latency > 100000) begin
            miss($sformatf("detection of code %0d left %0d cycles after its timestamp %0d", current_word[0][5:0], latency, stamp));
        end
    endtask

    task automatic finish_report(input longint last);
        integer k;
        if (seen_count < MAX_REPORTS) begin
            for (k = 0; k < 8; k = k + 1) begin
                seen_word[seen_count][k] = (k < current_length) ? current_word[k] : 16'd0;
            end
            seen_length[seen_count] = current_length;
            seen_first[seen_count] = current_first;
            seen_last[seen_count] = last;
            seen_count = seen_count + 1;
        end
        if (current_word[0][15:12] == 4'h1) begin
            detections = detections + 1;
            check_latency();
        end else if (current_word[0][15:12] == 4'h2) begin
            tracks = tracks + 1;
            last_track_target = current_word[0][5:0];
            last_track_first = current_first;
        end
        previous_last = last;
        current_index = 0;
    endtask

    // words are taken on the rising edge of the forwarded clock, and each left on the
    // clk_rpt edge one and a half core cycles earlier, at the start of the previous cycle
    always @(posedge rpt_clk) begin
        if (enabled && rst_n && timestamp[63] == 1'b0 && timestamp >= 64'd2) begin
            if (clk !== 1'b0 || timestamp[0] !== 1'b0) begin
                miss($sformatf("rpt_clk rose in cycle %0d with clk at %b", timestamp, clk));
            end
            if (last_rise >= 0.0) begin
                if ($realtime - last_rise > 2.0 * period_ns + 0.05 || $realtime - last_rise < 2.0 * period_ns - 0.05) begin
                    miss($sformatf("rpt_clk period %0.3f ns", $realtime - last_rise));
                end
            end
            if (changed && last_change >= 0.0 && !cut_allowed) begin
                if ($realtime - last_change < 7.5) begin
                    miss($sformatf("rpt_data setup %0.3f ns before rpt_clk", $realtime - last_change));
                end
                if ($realtime - last_change > 1.5 * period_ns + 0.05 || $realtime - last_change < 1.5 * period_ns - 0.05) begin
                    miss($sformatf("rpt_clk rose %0.3f ns after the word changed", $realtime - last_change));
                end
            end
            last_rise = $realtime;
        end else begin
            last_rise = -1.0;
        end
        changed = 1'b0;
        if (quiet_required && rpt_valid !== 1'b0) begin
            miss("rpt_valid high while RST_RPT is held");
        end
        if (enabled && rst_n) begin
            if (rpt_valid === 1'b1) begin
                if (current_index == 0) begin
                    current_first = timestamp - 1;
                    case (rpt_data[15:12])
                        4'h1: current_length = 6;
                        4'h2: current_length = 8;
                        default: begin
                            current_length = 1;
                            miss($sformatf("report of unknown type, word %h", rpt_data));
                        end
                    endcase
                end
                current_word[current_index] = rpt_data;
                current_index = current_index + 1;
                if (current_index == current_length) begin
                    finish_report(timestamp - 1);
                end
            end else begin
                if (rpt_valid !== 1'b0) begin
                    miss($sformatf("rpt_valid is %b", rpt_valid));
                end
                if (rpt_data !== 16'd0) begin
                    miss($sformatf("rpt_data is %h while rpt_valid is low", rpt_data));
                end
                if (current_index != 0) begin
                    if (!cut_allowed) begin
                        miss($sformatf("report %h cut after %0d words", current_word[0], current_index));
                    end
                    previous_last = timestamp - 3;
                    current_index = 0;
                end
            end
        end
    end

    // a new reset epoch restarts the clock checks
    always @(negedge rst_n) begin
        last_rise = -1.0;
        last_change = -1.0;
        changed = 1'b0;
        current_index = 0;
        previous_last = -100;
    end

    function automatic string report_text(input reg [15:0] words [0:7], input integer length);
        string text;
        integer k;
        text = "";
        for (k = 0; k < length; k = k + 1) begin
            text = {text, $sformatf(" %h", words[k])};
        end
        report_text = text;
    endfunction

    function automatic reg report_matches(input integer seen, input integer expected);
        integer k;
        reg     same;
        same = (seen_length[seen] == expected_length[expected]);
        for (k = 0; k < 8; k = k + 1) begin
            if (k < expected_length[expected] && expected_mask[expected][k]) begin
                if (!(expected_word[expected][0][15:12] == 4'h1 && (k == 1 || k == 2)) && seen_word[seen][k] !== expected_word[expected][k]) begin
                    same = 1'b0;
                end
            end
        end
        report_matches = same;
    endfunction

    task automatic show(input integer seen, input integer expected);
        integer k;
        reg [15:0] shown [0:7];
        if (expected >= 0) begin
            for (k = 0; k < 8; k = k + 1) begin
                shown[k] = expected_word[expected][k];
            end
            $display("  expected report %0d:%s", expected, report_text(shown, expected_length[expected]));
        end
        if (seen >= 0) begin
            for (k = 0; k < 8; k = k + 1) begin
                shown[k] = seen_word[seen][k];
            end
            $display("  seen report %0d:    %s (first word in cycle %0d)", seen, report_text(shown, seen_length[seen]), seen_first[seen]);
        end
    endtask

    // every expected report in order, word by word under its mask, skipping a line that the
    // chip may drop when the report that arrives does not match it
    task automatic compare(output integer mismatches);
        integer seen;
        integer expected;
        mismatches = 0;
        expected = 0;
        for (seen = 0; seen < seen_count; seen = seen + 1) begin
            while (expected < expected_count && expected_mask[expected][15] && !report_matches(seen, expected)) begin
                expected = expected + 1;
            end
            if (expected >= expected_count) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) begin
                    $display("  report %0d was not expected", seen);
                    show(seen, -1);
                end
            end else begin
                if (!report_matches(seen, expected)) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= 10) begin
                        show(seen, expected);
                    end
                end
                expected = expected + 1;
            end
        end
        while (expected < expected_count) begin
            if (!expected_mask[expected][15]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10) begin
                    $display("  report missing");
                    show(-1, expected);
                end
            end
            expected = expected + 1;
        end
        if (mismatches != 0) begin
            miss($sformatf("%0d reports differ from the expected ones (%0d seen, %0d expected)", mismatches, seen_count, expected_count));
        end
    endtask

endmodule
