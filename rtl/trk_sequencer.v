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
    input  wire [71:0]  assoc_pos,
    output reg  [71:0]  update_pos,
    output reg          engine_start,
    output reg  [2:0]   engine_program,
    input  wire         engine_done,
    input  wire [71:0]  report_pos,
    output reg  [5:0]   mem_target,
    output wire         status_req,
    output wire         status_we,
    output wire         status_load,
    output wire [63:0]  status_word,
    input  wire [63:0]  mem_rdata,
    input  wire         spi_waiting,
    output reg          trk_rpt_valid,
    output wire [127:0] trk_rpt_words,
    input  wire         trk_rpt_ready,
    output reg          trk_busy,
    output reg          clear_done,
    output reg  [31:0]  track_cycles,
    output reg          ev_ping_done,
    output wire         active,
    output wire         assoc_next,
    output wire         report_next
);

    localparam [2:0] PROGRAM_PREDICT = 3'd0;
    localparam [2:0] PROGRAM_UPDATE = 3'd1;
    localparam [2:0] PROGRAM_COAST = 3'd2;
    localparam [2:0] PROGRAM_START = 3'd3;
    localparam [2:0] PROGRAM_HOLD = 3'd4;
    localparam [2:0] PROGRAM_CLEAR = 3'd5;

    localparam [3:0] STATE_CLEAR = 4'd0;
    localparam [3:0] STATE_IDLE = 4'd1;
    localparam [3:0] STATE_PRED_READ = 4'd2;
    localparam [3:0] STATE_PRED_WAIT = 4'd3;
    localparam [3:0] STATE_PRED_RUN = 4'd4;
    localparam [3:0] STATE_WAIT_DONE = 4'd5;
    localparam [3:0] STATE_UPD_START = 4'd6;
    localparam [3:0] STATE_UPD_RUN = 4'd7;
    localparam [3:0] STATE_UPD_LOAD = 4'd8;
    localparam [3:0] STATE_UPD_STATUS = 4'd9;
    localparam [3:0] STATE_REPORT = 4'd10;
    localparam [3:0] STATE_HOLD_START = 4'd11;
    localparam [3:0] STATE_HOLD_RUN = 4'd12;
    localparam [3:0] STATE_ASSOC = 4'd13;
    localparam [3:0] STATE_DRAIN = 4'd14;

    reg  [3:0]  state;
    reg  [5:0]  clear_target;
    reg  [5:0]  predict_target;
    reg  [5:0]  update_target;
    reg         first_target;
    reg         read_wait;
    reg  [15:0] ping_count;
    reg  [31:0] cycle_count;

    // target being predicted
    reg         next_active;
    reg  [3:0]  next_miss;

    // target being associated, then updated
    reg         cur_active;
    reg  [3:0]  cur_miss;
    reg         cur_found;
    reg         cur_done;
    reg         new_active;
    reg  [3:0]  new_miss;
    reg  [3:0]  new_flags;

    wire [3:0] miss_limit = (cfg_miss_max == 4'd0) ? 4'd1 : cfg_miss_max;
    wire [3:0] miss_next = (cur_miss == 4'd15) ? 4'd15 : cur_miss + 4'd1;
    wire       drop = miss_next >= miss_limit;
    wire       last_target = update_target == 6'd63;

    assign active = state != STATE_IDLE;
    assign assoc_next = state == STATE_ASSOC;
    assign report_next = state == STATE_REPORT;

    // status words go to the SRAM through the engine's memory register
    assign status_req = (state == STATE_CLEAR && !spi_waiting) || state == STATE_PRED_READ || state == STATE_UPD_STATUS;
    assign status_we = state != STATE_PRED_READ;
    assign status_load = state == STATE_CLEAR || state == STATE_UPD_LOAD;
    assign status_word = (state == STATE_CLEAR) ? 64'd0 : {32'd0, ping_count, 4'd0, new_flags, new_miss, 3'd0, new_active};

    always @(*) begin
        case (state)
            STATE_CLEAR: mem_target = clear_target;
            STATE_PRED_READ: mem_target = predict_target;
            STATE_PRED_WAIT: mem_target = predict_target;
            STATE_PRED_RUN: mem_target = predict_target;
            STATE_HOLD_START: mem_target = predict_target;
            STATE_HOLD_RUN: mem_target = predict_target;
            default: mem_target = update_target;
        endcase
    end

    // report words: the report leaves before the next association request, so the positions, flags and
    // target of the update can stand in the engine's prediction registers and in the update's own registers
    wire [23:0] report_x = report_pos[23:0];
    wire [23:0] report_y = report_pos[47:24];
    wire [23:0] report_z = report_pos[71:48];

    assign trk_rpt_words = {
        4'd2, new_flags, 2'b00, update_target,
        {8{report_x[23]}}, report_x,
        {8{report_y[23]}}, report_y,
        {8{report_z[23]}}, report_z,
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
            next_active <= 1'b0;
            next_miss <= 4'd0;
            cur_active <= 1'b0;
            cur_miss <= 4'd0;
            cur_found <= 1'b0;
            cur_done <= 1'b0;
            update_pos <= 72'd0;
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
            ev_ping_done <= 1'b0;

            if (trk_rpt_valid && trk_rpt_ready) begin
                trk_rpt_valid <= 1'b0;
            end

            // the measurement is copied with its handshake, because RST_CORR clears meas_assoc's copy
            if (assoc_req && assoc_done) begin
                assoc_req <= 1'b0;
                cur_found <= assoc_found;
                update_pos <= assoc_pos;
                cur_done <= 1'b1;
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

                // predict half of target t while target t - 1 is associated
                STATE_PRED_READ: begin
                    read_wait <= 1'b1;
                    state <= STATE_PRED_WAIT;
                end

                STATE_PRED_WAIT: begin
                    read_wait <= 1'b0;
                    if (!read_wait) begin
                        next_active <= mem_rdata[0];
                        next_miss <= mem_rdata[7:4];
                        engine_start <= mem_rdata[0];
                        engine_program <= PROGRAM_PREDICT;
                        state <= STATE_PRED_RUN;
                    end
                end

                STATE_PRED_RUN: begin
                    if (engine_done || !next_active) begin
                        state <= first_target ? STATE_HOLD_START : STATE_WAIT_DONE;
                    end
                end

                // update half of target t - 1, with the measurement taken at assoc_done
                STATE_WAIT_DONE: begin
                    if (cur_done) begin
                        state <= STATE_UPD_START;
                    end
                end

                STATE_UPD_START: begin
                    cur_done <= 1'b0;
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
                        state <= STATE_DRAIN;
                    end else begin
                        state <= STATE_HOLD_START;
                    end
                end

                STATE_UPD_RUN: begin
                    if (engine_done) begin
                        state <= STATE_UPD_LOAD;
                    end
                end

                STATE_UPD_LOAD: begin
                    state <= STATE_UPD_STATUS;
                end

                STATE_UPD_STATUS: begin
                    if (last_target) begin
                        ev_ping_done <= 1'b1;
                        track_cycles <= cycle_count;
                    end
                    state <= STATE_REPORT;
                end

                STATE_REPORT: begin
                    trk_rpt_valid <= 1'b1;
                    state <= last_target ? STATE_DRAIN : STATE_HOLD_START;
                end

                // association request of target t, once the report has left the prediction registers
                STATE_HOLD_START: begin
                    if (!trk_rpt_valid) begin
                        engine_start <= 1'b1;
                        engine_program <= next_active ? PROGRAM_HOLD : PROGRAM_CLEAR;
                        state <= STATE_HOLD_RUN;
                    end
                end

                STATE_HOLD_RUN: begin
                    if (engine_done) begin
                        state <= STATE_ASSOC;
                    end
                end

                STATE_ASSOC: begin
                    assoc_req <= 1'b1;
                    assoc_target <= predict_target;
                    assoc_active <= next_active;
                    cur_active <= next_active;
                    cur_miss <= next_miss;
                    update_target <= predict_target;
                    first_target <= 1'b0;
                    if (predict_target == 6'd63) begin
                        state <= STATE_WAIT_DONE;
                    end else begin
                        predict_target <= predict_target + 6'd1;
                        state <= STATE_PRED_READ;
                    end
                end

                STATE_DRAIN: begin
                    if (!trk_rpt_valid) begin
                        trk_busy <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end
    end

endmodule
