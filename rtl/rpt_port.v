module rpt_port (
    input  wire         clk,
    input  wire         clk_rpt,
    input  wire         rst_n,
    input  wire         rpt_phase,
    input  wire         det_valid,
    input  wire [15:0]  det_word0,
    input  wire [79:0]  det_words,
    input  wire         trk_rpt_valid,
    input  wire [127:0] trk_rpt_words,
    output reg          trk_rpt_ready,
    output reg  [15:0]  rpt_data,
    output reg          rpt_valid,
    output reg          ev_rpt_overflow,
    output wire         active
);

    // a detection report is kept as flags, bin, code, timestamp, lag and sum
    wire [77:0] det_record;
    reg  [77:0] queue_record [0:7];
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;
    wire        queue_empty;
    wire        queue_full;
    wire [77:0] head_record;

    // a track report is kept as its words 1 to 7
    wire [111:0] track_record;

    // report being sent
    reg         report_busy;
    reg         report_track;
    reg  [2:0]  report_word;
    reg  [111:0] report_record;
    reg  [15:0] det_next;
    reg  [15:0] track_next;
    wire        report_last;

    // station loaded at the end of every cycle with an odd timestamp
    reg  [15:0] station_data;
    reg         station_valid;
    wire        advance;
    wire        start_queued;
    wire        start_direct;
    wire        start_track;
    wire        push;
    wire        pop;

    assign det_record = {det_word0[11:8], det_word0[5:0], det_words[79:48], det_words[45:32], det_words[21:0]};
    assign track_record = trk_rpt_words[111:0];
    assign head_record = queue_record[queue_head];
    assign queue_empty = queue_count == 4'd0;
    assign queue_full = queue_count[3];

    assign advance = rpt_phase;
    assign start_queued = advance && !report_busy && !queue_empty;
    assign start_direct = advance && !report_busy && queue_empty && det_valid;
    assign start_track = advance && !report_busy && queue_empty && !det_valid && trk_rpt_valid;
    assign pop = start_queued;
    assign push = det_valid && !start_direct && (!queue_full || pop);
    assign active = report_busy || !queue_empty || station_valid;

    // words 1 to 5 of the detection report and words 1 to 7 of the track report
    always @(*) begin
        case (report_word)
            3'd1: det_next = report_record[67:52];
            3'd2: det_next = report_record[51:36];
            3'd3: det_next = {2'd0, report_record[35:22]};
            3'd4: det_next = {10'd0, report_record[21:16]};
            default: det_next = report_record[15:0];
        endcase
    end

    always @(*) begin
        case (report_word)
            3'd1: track_next = report_record[111:96];
            3'd2: track_next = report_record[95:80];
            3'd3: track_next = report_record[79:64];
            3'd4: track_next = report_record[63:48];
            3'd5: track_next = report_record[47:32];
            3'd6: track_next = report_record[31:16];
            default: track_next = report_record[15:0];
        endcase
    end

    assign report_last = report_track ? report_word == 3'd7 : report_word == 3'd5;

    always @(posedge clk) begin
        if (push)
            queue_record[queue_tail] <= det_record;
    end

    // every report is sent from its own copy, so a tracker reset leaves a report in progress whole
    always @(posedge clk) begin
        if (start_queued)
            report_record <= {34'd0, head_record};
        else if (start_direct)
            report_record <= {34'd0, det_record};
        else if (start_track)
            report_record <= track_record;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
            report_busy <= 1'b0;
            report_track <= 1'b0;
            report_word <= 3'd0;
            station_data <= 16'd0;
            station_valid <= 1'b0;
            trk_rpt_ready <= 1'b0;
            ev_rpt_overflow <= 1'b0;
        end else begin
            trk_rpt_ready <= 1'b0;
            ev_rpt_overflow <= det_valid && !start_direct && !push;

            if (push)
                queue_tail <= queue_tail + 3'd1;
            if (pop)
                queue_head <= queue_head + 3'd1;
            if (push && !pop)
                queue_count <= queue_count + 4'd1;
            else if (pop && !push)
                queue_count <= queue_count - 4'd1;

            if (advance) begin
                if (report_busy) begin
                    station_data <= report_track ? track_next : det_next;
                    station_valid <= 1'b1;
                    report_word <= report_word + 3'd1;
                    report_busy <= !report_last;
                    trk_rpt_ready <= report_track && report_last;
                end else if (start_queued) begin
                    station_data <= {4'd1, head_record[77:74], 2'd0, head_record[73:68]};
                    station_valid <= 1'b1;
                    report_busy <= 1'b1;
                    report_track <= 1'b0;
                    report_word <= 3'd1;
                end else if (start_direct) begin
                    station_data <= {4'd1, det_word0[11:8], 2'd0, det_word0[5:0]};
                    station_valid <= 1'b1;
                    report_busy <= 1'b1;
                    report_track <= 1'b0;
                    report_word <= 3'd1;
                end else if (start_track) begin
                    station_data <= trk_rpt_words[127:112];
                    station_valid <= 1'b1;
                    report_busy <= 1'b1;
                    report_track <= 1'b1;
                    report_word <= 3'd1;
                end else begin
                    station_data <= 16'd0;
                    station_valid <= 1'b0;
                end
            end
        end
    end

    // output registers beside the east pads
    always @(posedge clk_rpt or negedge rst_n) begin
        if (!rst_n) begin
            rpt_data <= 16'd0;
            rpt_valid <= 1'b0;
        end else begin
            rpt_data <= station_data;
            rpt_valid <= station_valid;
        end
    end

endmodule
