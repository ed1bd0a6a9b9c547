module tb;

    reg          clk = 1'b0;
    reg          rst_core_n = 1'b1;
    reg          rst_rpt_n = 1'b1;
    reg  [31:0]  ts = 32'd0;
    reg          gate_open = 1'b0;
    wire         clk_rpt;

    reg          det_valid = 1'b0;
    reg  [15:0]  det_word0 = 16'd0;
    reg  [79:0]  det_words = 80'd0;
    reg          trk_rpt_valid = 1'b0;
    reg  [127:0] trk_rpt_words = 128'd0;
    wire         trk_rpt_ready;
    wire [15:0]  rpt_data;
    wire         rpt_valid;
    wire         ev_rpt_overflow;

    integer errors = 0;

    always #5 clk = ~clk;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n)
            ts <= 32'd0;
        else
            ts <= ts + 32'd1;
    end

    always_latch begin
        if (!clk)
            gate_open = rst_core_n && !ts[0];
    end

    assign clk_rpt = clk & gate_open;

    rpt_port u_rpt_port (
        .clk             (clk),
        .clk_rpt         (clk_rpt),
        .rst_n           (rst_rpt_n),
        .rpt_phase       (ts[0]),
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

    // reference: a report is a list of words; the station moves at the end of every odd cycle

    reg  [15:0]  current [$];
    bit          current_track = 1'b0;
    reg  [15:0]  waiting [$];
    reg  [15:0]  station = 16'd0;
    bit          station_valid = 1'b0;
    reg  [15:0]  out_data = 16'd0;
    bit          out_valid = 1'b0;
    bit          ready_next = 1'b0;
    bit          lost_next = 1'b0;
    int          lost = 0;
    int          sent = 0;
    int          tracks = 0;
    int          latency_checked = 0;

    function automatic reg [15:0] det_word(input int index);
        case (index)
            0: return {4'd1, det_word0[11:8], 2'd0, det_word0[5:0]};
            1: return det_words[79:64];
            2: return det_words[63:48];
            3: return {2'd0, det_words[45:32]};
            4: return {10'd0, det_words[21:16]};
            default: return det_words[15:0];
        endcase
    endfunction

    // a detection in an odd cycle with nothing sent or queued reaches the pads two cycles
    // later, which is cycle 7 of its pass
    int          idle_det [$];

    always @(posedge clk) begin
        if (idle_det.size() > 0 && int'(ts) == idle_det[0] + 2) begin
            if (!rpt_valid || rpt_data[15:12] != 4'd1)
                fail("detection without contention not on the pads two cycles later");
            latency_checked++;
            void'(idle_det.pop_front());
        end
        if (rst_rpt_n) begin
            if (rpt_data !== out_data || rpt_valid !== out_valid)
                fail($sformatf("rpt %b %h, expected %b %h", rpt_valid, rpt_data, out_valid, out_data));
            if (trk_rpt_ready !== ready_next)
                fail($sformatf("trk_rpt_ready %b", trk_rpt_ready));
            if (ev_rpt_overflow !== lost_next)
                fail($sformatf("ev_rpt_overflow %b", ev_rpt_overflow));
        end

        if (!rst_rpt_n) begin
            current.delete();
            waiting.delete();
            station = 16'd0;
            station_valid = 1'b0;
            out_data = 16'd0;
            out_valid = 1'b0;
            ready_next = 1'b0;
            lost_next = 1'b0;
        end else begin
            bit direct;
            direct = 1'b0;
            if (det_valid && ts[0] && current.size() == 0 && waiting.size() == 0)
                idle_det.push_back(int'(ts));
            ready_next = 1'b0;
            lost_next = 1'b0;
            if (!ts[0]) begin
                out_data = station;
                out_valid = station_valid;
            end else begin
                if (current.size() == 0 && waiting.size() > 0) begin
                    for (int w = 0; w < 6; w++)
                        current.push_back(waiting.pop_front());
                    current_track = 1'b0;
                end else if (current.size() == 0 && det_valid) begin
                    for (int w = 0; w < 6; w++)
                        current.push_back(det_word(w));
                    current_track = 1'b0;
                    direct = 1'b1;
                end else if (current.size() == 0 && trk_rpt_valid) begin
                    for (int w = 0; w < 8; w++)
                        current.push_back(trk_rpt_words[127 - 16 * w -: 16]);
                    current_track = 1'b1;
                end
                if (current.size() > 0) begin
                    station = current.pop_front();
                    station_valid = 1'b1;
                    sent++;
                    if (current.size() == 0 && current_track)
                        ready_next = 1'b1;
                end else begin
                    station = 16'd0;
                    station_valid = 1'b0;
                end
            end
            if (det_valid && !direct) begin
                if (waiting.size() < 48) begin
                    for (int w = 0; w < 6; w++)
                        waiting.push_back(det_word(w));
                end else begin
                    lost_next = 1'b1;
                    lost++;
                end
            end
        end
    end

    // stimulus

    int          stamp = 0;

    task automatic detection();
        stamp = stamp + 1;
        det_valid = 1'b1;
        det_word0 = {4'd1, 4'($urandom), 2'($urandom), 6'($urandom)};
        det_words = {16'(stamp >> 16), 16'(stamp), 2'($urandom), 14'($urandom), 10'($urandom), 6'($urandom), 16'($urandom)};
        @(negedge clk);
        det_valid = 1'b0;
        det_word0 = 16'hxxxx;
        det_words = 80'bx;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            @(negedge clk);
    endtask

    task automatic align_odd();
        while (!ts[0])
            @(negedge clk);
    endtask

    // tracker: a new report a few cycles after each one is taken
    int          track_gap = 3;
    bit          track_on = 1'b0;

    always @(posedge clk) begin
        if (trk_rpt_valid && trk_rpt_ready) begin
            trk_rpt_valid <= 1'b0;
            tracks++;
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            if (track_on && !trk_rpt_valid) begin
                idle(track_gap);
                trk_rpt_words = {4'd2, 12'($urandom), {7{16'($urandom)}}};
                trk_rpt_valid = 1'b1;
            end
        end
    end

    initial begin
        #1;
        rst_core_n = 1'b0;
        rst_rpt_n = 1'b0;
        repeat (4)
            @(negedge clk);
        rst_core_n = 1'b1;
        rst_rpt_n = 1'b1;
        idle(10);

        // single detections on both phases
        for (int n = 0; n < 6; n++) begin
            if (n % 2 == 0)
                align_odd();
            detection();
            idle(17 + n);
        end

        // a pass of ten lanes, two cycles apart
        align_odd();
        for (int n = 0; n < 10; n++) begin
            detection();
            idle(1);
        end
        idle(150);
        if (lost != 0)
            fail("a report of a ten-lane pass was lost");

        // a burst that overflows the queue
        align_odd();
        for (int n = 0; n < 24; n++) begin
            detection();
            idle(1);
        end
        idle(300);
        if (lost == 0)
            fail("no report lost in a burst of 24");

        // track reports wait behind queued detections
        track_on = 1'b1;
        for (int n = 0; n < 40; n++) begin
            if (n % 5 == 0)
                align_odd();
            detection();
            idle($urandom_range(0, 14));
        end
        idle(100);

        // reset in the middle of a report, and a detection in the first cycle after it
        for (int n = 0; n < 8; n++) begin
            align_odd();
            detection();
            idle($urandom_range(5, 30));
            rst_rpt_n = 1'b0;
            idle($urandom_range(1, 6));
            @(posedge clk);
            #1;
            rst_rpt_n = 1'b1;
            @(negedge clk);
            if (n % 2 == 0)
                detection();
            idle(40);
        end

        // random traffic
        for (int n = 0; n < 2000; n++) begin
            if ($urandom_range(0, 3) == 0)
                detection();
            else
                idle(1);
        end
        track_on = 1'b0;
        idle(400);

        if (tracks < 10 || latency_checked < 10)
            fail($sformatf("only %0d track reports and %0d latency checks", tracks, latency_checked));
        $display("report port: %0d words sent, %0d track reports, %0d detections lost, %0d latency checks", sent, tracks, lost, latency_checked);
        if (errors == 0)
            $display("report port test passed");
        else
            $error("report port test failed with %0d errors", errors);
        $finish;
    end

endmodule
