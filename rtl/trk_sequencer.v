module trk_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         trk_start,
    input  wire         window_close,
    input  wire [3:0]   cfg_miss_max,
    output reg          assoc_req,
    output reg  [5:0]   assoc_target,
    output reg          assoc_active,
    input  wire         assoc_done,
    input  wire         assoc_found,
    input  wire [71:0]  assoc_position,
    output reg          engine_start,
    output reg  [1:0]   engine_program,
    input  wire         engine_done,
    output reg          engine_assoc_clear,
    output reg  [71:0]  engine_meas,
    input  wire [71:0]  report_pos,
    output reg  [5:0]   mem_target,
    output wire         status_req,
    output wire         status_we,
    output wire [63:0]  status_wdata,
    input  wire [63:0]  mem_rdata,
    input  wire         spi_waiting,
    output reg          trk_rpt_valid,
    output reg  [127:0] trk_rpt_words,
    input  wire         trk_rpt_ready,
    output reg          trk_busy,
    output reg          clear_done,
    output reg  [31:0]  track_cycles,
    output reg          ev_ping_done
);

    localparam [1:0] PROGRAM_PREDICT = 2'd0;
    localparam [1:0] PROGRAM_UPDATE = 2'd1;
    localparam [1:0] PROGRAM_COAST = 2'd2;
    localparam [1:0] PROGRAM_START = 2'd3;

    localparam [3:0] STATE_CLEAR = 4'd0;
    localparam [3:0] STATE_IDLE = 4'd1;
    localparam [3:0] STATE_PRED_READ = 4'd2;
    localparam [3:0] STATE_PRED_WAIT = 4'd3;
    localparam [3:0] STATE_PRED_RUN = 4'd4;
    localparam [3:0] STATE_ASSOC = 4'd5;
    localparam [3:0] STATE_WAIT_DONE = 4'd6;
    localparam [3:0] STATE_UPD_START = 4'd7;
    localparam [3:0] STATE_UPD_RUN = 4'd8;
    localparam [3:0] STATE_UPD_STATUS = 4'd9;
    localparam [3:0] STATE_REPORT = 4'd10;

    reg  [3:0]  state;
    reg  [5:0]  clear_target;
    reg  [5:0]  predict_target;
    reg  [5:0]  update_target;
    reg         first_target;
    reg         read_wait;
    reg  [15:0] ping_count;
    reg  [31:0] cycle_count;

    // target whose prediction and association are pending
    reg         next_active;
    reg  [3:0]  next_miss;
    reg         next_found;
    reg  [71:0] next_meas;
    reg         next_done;

    // target being updated
    reg         cur_active;
    reg  [3:0]  cur_miss;
    reg         cur_found;
    reg         new_active;
    reg  [3:0]  new_miss;
    reg  [3:0]  new_flags;

    wire [3:0] miss_limit = (cfg_miss_max == 4'd0) ? 4'd1 : cfg_miss_max;
    wire [3:0] miss_next = (cur_miss == 4'd15) ? 4'd15 : cur_miss + 4'd1;
    wire       drop = (miss_next >= miss_limit);
    wire       last_target = (update_target == 6'd63);

    assign status_req = (state == STATE_CLEAR && !spi_waiting) || state == STATE_PRED_READ || state == STATE_UPD_STATUS;
    assign status_we = (state != STATE_PRED_READ);
    assign status_wdata = (state == STATE_CLEAR) ? 64'd0 : {32'd0, ping_count, 4'd0, new_flags, new_miss, 3'd0, new_active};

    always @(*) begin
        case (state)
            STATE_CLEAR: mem_target = clear_target;
            STATE_PRED_READ: mem_target = predict_target;
            STATE_PRED_WAIT: mem_target = predict_target;
            STATE_PRED_RUN: mem_target = predict_target;
            default: mem_target = update_target;
        endcase
    end

    // report words
    wire [23:0] report_x = report_pos[23:0];
    wire [23:0] report_y = report_pos[47:24];
    wire [23:0] report_z = report_pos[71:48];
    wire [127:0] report_words = {
        4'd2, new_flags, 2'b00, update_target,
        {8{report_x[23]}}, report_x[23:16], report_x[15:0],
        {8{report_y[23]}}, report_y[23:16], report_y[15:0],
        {8{report_z[23]}}, report_z[23:16], report_z[15:0],
        ping_count};

    // cycles from window_close to the end of target 63
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 32'd0;
        end else if (window_close) begin
            cycle_count <= 32'd1;
        end else if (cycle_count != 32'hFFFFFFFF) begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_CLEAR;
            clear_target <= 6'd0;
            predict_target <= 6'd0;
            update_target <= 6'd0;
            first_target <= 1'b0;
            read_wait <= 1'b0;
            ping_count <= 16'd0;
            assoc_req <= 1'b0;
            assoc_target <= 6'd0;
            assoc_active <= 1'b0;
            engine_start <= 1'b0;
            engine_program <= PROGRAM_PREDICT;
            engine_assoc_clear <= 1'b0;
            next_active <= 1'b0;
            next_miss <= 4'd0;
            next_found <= 1'b0;
            next_done <= 1'b0;
            cur_active <= 1'b0;
            cur_miss <= 4'd0;
            cur_found <= 1'b0;
            new_active <= 1'b0;
            new_miss <= 4'd0;
            new_flags <= 4'd0;
            trk_rpt_valid <= 1'b0;
            trk_busy <= 1'b0;
            clear_done <= 1'b0;
            track_cycles <= 32'd0;
            ev_ping_done <= 1'b0;
        end else begin
            engine_start <= 1'b0;
            engine_assoc_clear <= 1'b0;
            ev_ping_done <= 1'b0;

            if (trk_rpt_valid && trk_rpt_ready) begin
                trk_rpt_valid <= 1'b0;
            end

            if (assoc_req && assoc_done) begin
                assoc_req <= 1'b0;
                next_found <= assoc_found;
                next_done <= 1'b1;
            end

            case (state)
                STATE_CLEAR: begin
                    if (!spi_waiting) begin
                        clear_target <= clear_target + 6'd1;
                        if (clear_target == 6'd63) begin
                            clear_done <= 1'b1;
                            state <= STATE_IDLE;
                        end
                    end
                end

                STATE_IDLE: begin
                    if (trk_start) begin
                        trk_busy <= 1'b1;
                        ping_count <= ping_count + 16'd1;
                        predict_target <= 6'd0;
                        first_target <= 1'b1;
                        state <= STATE_PRED_READ;
                    end
                end

                // predict half: status, then the program if the track is active
                STATE_PRED_READ: begin
                    read_wait <= 1'b1;
                    state <= STATE_PRED_WAIT;
                end

                STATE_PRED_WAIT: begin
                    read_wait <= 1'b0;
                    if (!read_wait) begin
                        next_active <= mem_rdata[0];
                        next_miss <= mem_rdata[7:4];
                        if (mem_rdata[0]) begin
                            engine_start <= 1'b1;
                            engine_program <= PROGRAM_PREDICT;
                            state <= STATE_PRED_RUN;
                        end else begin
                            engine_assoc_clear <= 1'b1;
                            state <= STATE_ASSOC;
                        end
                    end
                end

                STATE_PRED_RUN: begin
                    if (engine_done) begin
                        state <= STATE_ASSOC;
                    end
                end

                STATE_ASSOC: begin
                    assoc_req <= 1'b1;
                    assoc_target <= predict_target;
                    assoc_active <= next_active;
                    first_target <= 1'b0;
                    state <= first_target ? STATE_WAIT_DONE : STATE_UPD_START;
                end

                STATE_WAIT_DONE: begin
                    if (next_done) begin
                        next_done <= 1'b0;
                        cur_active <= next_active;
                        cur_miss <= next_miss;
                        cur_found <= next_found;
                        update_target <= predict_target;
                        if (predict_target == 6'd63) begin
                            state <= STATE_UPD_START;
                        end else begin
                            predict_target <= predict_target + 6'd1;
                            state <= STATE_PRED_READ;
                        end
                    end
                end

                // update half
                STATE_UPD_START: begin
                    if (cur_active && cur_found) begin
                        engine_start <= 1'b1;
                        engine_program <= PROGRAM_UPDATE;
                        new_active <= 1'b1;
                        new_miss <= 4'd0;
                        new_flags <= 4'b0001;
                        state <= STATE_UPD_RUN;
                    end else if (cur_active) begin
                        engine_start <= 1'b1;
                        engine_program <= PROGRAM_COAST;
                        new_active <= !drop;
                        new_miss <= miss_next;
                        new_flags <= {drop, 3'b010};
                        state <= STATE_UPD_RUN;
                    end else if (cur_found) begin
                        engine_start <= 1'b1;
                        engine_program <= PROGRAM_START;
                        new_active <= 1'b1;
                        new_miss <= 4'd0;
                        new_flags <= 4'b0100;
                        state <= STATE_UPD_RUN;
                    end else if (last_target) begin
                        ev_ping_done <= 1'b1;
                        track_cycles <= cycle_count;
                        trk_busy <= 1'b0;
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_WAIT_DONE;
                    end
                end

                STATE_UPD_RUN: begin
                    if (engine_done) begin
                        state <= STATE_UPD_STATUS;
                    end
                end

                STATE_UPD_STATUS: begin
                    if (last_target) begin
                        ev_ping_done <= 1'b1;
                        track_cycles <= cycle_count;
                    end
                    state <= STATE_REPORT;
                end

                STATE_REPORT: begin
                    if (!trk_rpt_valid) begin
                        trk_rpt_valid <= 1'b1;
                        trk_rpt_words <= report_words;
                        if (last_target) begin
                            trk_busy <= 1'b0;
                            state <= STATE_IDLE;
                        end else begin
                            state <= STATE_WAIT_DONE;
                        end
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

    // measurement of the pending target, taken with assoc_done
    always @(posedge clk) begin
        if (assoc_req && assoc_done) begin
            next_meas <= assoc_position;
        end
        if (state == STATE_WAIT_DONE && next_done) begin
            engine_meas <= next_meas;
        end
    end

endmodule
