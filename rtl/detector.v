module detector #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [159:0] res_or,
    input  wire         res_valid_or,
    input  wire         pass_start,
    input  wire [1:0]   pass_bin,
    input  wire [3:0]   pass_group,
    input  wire [13:0]  pass_lag,
    input  wire         ping_clear,
    input  wire         close_sweep,
    input  wire [31:0]  ts,
    input  wire [7:0]   cfg_thr,
    input  wire [3:0]   cfg_nshift,
    input  wire [15:0]  cfg_noise_min,
    input  wire [3:0]   cfg_hold,
    input  wire [7:0]   cfg_xfrac,
    input  wire [3:0]   cfg_groups,
    input  wire [63:0]  cfg_code_en,
    output wire         peak_men,
    output wire         peak_wen,
    output wire         peak_ren,
    output reg  [7:0]   peak_addr,
    output reg  [63:0]  peak_din,
    input  wire [63:0]  peak_dout,
    output reg          det_valid,
    output wire [15:0]  det_word0,
    output wire [79:0]  det_words,
    output wire         meas_valid,
    output wire [5:0]   meas_code,
    output wire [13:0]  meas_lag,
    output wire [1:0]   meas_bin,
    output wire [21:0]  meas_sum,
    output wire         meas_xflag,
    output wire [159:0] meas_chan,
    input  wire         meas_ready,
    output reg          sweep_done,
    output reg          clear_done,
    output wire         ev_detection,
    output wire         ev_meas_overflow,
    output wire         active,
    output wire         meas_pending,
    output wire         declare_next
);

    // enough slots for a pass in which every lane holds a new peak
    localparam integer SLOTS = (LANES > 8) ? 5 : 4;
    localparam integer SLOT_BITS = (SLOTS > 4) ? 3 : 2;
    localparam integer LANE_BITS = (LANES > 8) ? 4 : 3;
    localparam integer LAST_INDEX = LANES - 1;
    localparam [LANE_BITS-1:0] LANE_LAST = LAST_INDEX[LANE_BITS-1:0];
    localparam integer COUNT_VALUE = LANES;
    localparam [7:0] LANE_COUNT = COUNT_VALUE[7:0];

    // measurement records for the bin-2 passes of all groups (detector notes, Measurement requests)
    localparam integer MEAS_DEPTH = (LANES > 8) ? 19 : 8;
    localparam MEAS_COPY = LANES > 6;

    localparam [1:0] ENTRY_FREE = 2'd0;
    localparam [1:0] ENTRY_LOAD = 2'd1;
    localparam [1:0] ENTRY_READY = 2'd2;
    localparam [1:0] ENTRY_DIRTY = 2'd3;

    localparam [2:0] FETCH_IDLE = 3'd0;
    localparam [2:0] FETCH_READ = 3'd1;
    localparam [2:0] FETCH_WAIT = 3'd2;
    localparam [2:0] FETCH_EVAL = 3'd3;
    localparam [2:0] FETCH_FLAG = 3'd4;
    localparam [2:0] FETCH_FLUSH = 3'd5;

    localparam [1:0] MODE_PASS = 2'd0;
    localparam [1:0] MODE_SWEEP = 2'd1;
    localparam [1:0] MODE_CLEAR = 2'd2;
    localparam [1:0] MODE_FOLD = 2'd3;

    integer e;
    integer k;
    genvar  channel;
    genvar  component;
    genvar  slot;

    // passes started whose results have not all arrived
    reg  [1:0]  context_bin [0:1];
    reg  [7:0]  context_base [0:1];
    reg  [13:0] context_lag [0:1];
    reg  [1:0]  context_write;
    reg  [1:0]  context_read;
    reg  [1:0]  context_fetch;
    wire [7:0]  pass_base;
    wire        pass_waiting;

    // prefetched word 0 of each lane's code
    reg  [1:0]  entry_state [0:LANES-1];
    reg  [63:0] entry_word [0:LANES-1];
    reg  [5:0]  entry_code [0:LANES-1];
    reg         entry_declare [0:LANES-1];
    reg         entry_enable [0:LANES-1];
    reg         entry_xflag [0:LANES-1];
    reg         entries_free;

    // channel data of new peaks waiting for the port
    reg  [SLOTS-1:0] slot_busy;
    reg  [SLOTS-1:0] slot_pending;
    wire [SLOTS-1:0] slot_ending;
    reg  [159:0]     slot_data [0:SLOTS-1];
    reg  [5:0]       slot_code [0:SLOTS-1];
    reg              slot_active;
    reg  [SLOT_BITS-1:0]       slot_select;
    reg  [1:0]       slot_word;
    reg  [SLOT_BITS-1:0]       free_slot;
    reg              free_found;
    reg  [SLOT_BITS-1:0]       first_pending;
    wire [SLOT_BITS-1:0] slot_now;
    wire [1:0]       word_now;
    reg  [63:0]      slot_din;
    wire             slot_request;

    // result intake
    reg  [LANE_BITS-1:0]  result_lane;
    wire [7:0]  result_code;
    wire        result_live;
    wire        result_last;
    wire        slot_alloc;

    // edge 2: input register
    reg          in_valid;
    reg          in_live;
    reg  [LANE_BITS-1:0]   in_lane;
    reg  [5:0]   in_code;
    reg  [1:0]   in_bin;
    reg  [13:0]  in_lag;
    reg  [SLOT_BITS-1:0]   in_slot;
    reg  [151:0] in_abs;
    reg  [3:0]   in_order;
    wire [151:0] res_abs;
    wire [3:0]   res_order;

    // edge 3: magnitudes and threshold
    reg          mag_valid;
    reg          mag_live;
    reg  [LANE_BITS-1:0]   mag_lane;
    reg  [5:0]   mag_code;
    reg  [1:0]   mag_bin;
    reg  [13:0]  mag_lag;
    reg  [SLOT_BITS-1:0]   mag_slot;
    reg  [79:0]  mag_value;
    reg  [21:0]  mag_thr;
    reg          mag_thr_big;
    wire [79:0]  magnitude;
    wire [21:0]  noise_floor;
    wire [21:0]  in_noise;
    wire [21:0]  thr_base;
    wire [29:0]  thr_product;
    wire         lag_complete;
    wire         convert_now;
    wire [21:0]  product_a;
    wire [7:0]   product_b;
    wire         newest_valid;
    wire [13:0]  newest_lag;
    wire [21:0]  newest_max;

    // edge 4: channel sum and comparisons
    reg          sum_valid;
    reg          sum_live;
    reg  [LANE_BITS-1:0]   sum_lane;
    reg  [5:0]   sum_code;
    reg  [1:0]   sum_bin;
    reg  [13:0]  sum_lag;
    reg  [21:0]  sum_value;
    reg          sum_new;
    wire [21:0]  channel_sum;
    wire [63:0]  mag_entry;
    wire         mag_held;
    wire         above_thr;
    wire         above_peak;
    wire         new_peak;

    // edge 5: declaration and state update
    wire [63:0]  sum_entry;
    wire         sum_declare;
    wire         sum_xflag;
    wire         sum_enable;
    wire [22:0]  noise_diff;
    wire [45:0]  noise_wide;
    wire [22:0]  noise_next;
    wire         update_entry;
    wire [63:0]  updated_word;
    wire         pipe_declare;
    wire [29:0]  stamp_high;
    reg          det_flag;
    reg          det_sweep;
    reg  [1:0]   det_bin;
    reg  [5:0]   det_code;
    reg  [31:0]  det_stamp;
    reg  [13:0]  det_lag;
    reg  [21:0]  det_sum;

    // fetch of word 0: pass prefetch, close-out sweep and per-ping clear
    reg  [2:0]  fetch_state;
    reg  [1:0]  fetch_mode;
    reg  [LANE_BITS-1:0]  fetch_lane;
    reg  [7:0]  fetch_code;
    wire [63:0] fetch_entry;
    wire        fetch_request;
    wire        fetch_grant;
    wire        fetch_skip;
    wire [3:0]  hold_limit;
    wire [14:0] hold_diff;
    wire        hold_over;
    wire        pass_declare;
    reg         fetch_declare;
    reg         fetch_query;
    wire        fetch_eval;
    wire        fetch_item_done;
    wire        fetch_item_last;
    wire        fetch_finish;
    wire        machine_idle;
    wire        start_pass;
    wire        start_sweep;
    wire        start_clear;
    wire        sweep_declare;
    wire        sweep_stamp;
    wire        sweep_enable;
    wire        meas_push;
    wire        query_start;
    wire        query_done;
    wire        query_flag;
    wire        fetch_xflag;

    // held peaks of codes that a lag leaves out, still to be folded
    wire        left_valid;
    wire [5:0]  left_first;
    wire [5:0]  left_last;
    wire        left_take;
    reg         fold_pending;
    reg  [5:0]  fold_next;
    reg  [5:0]  fold_last;
    reg  [63:0] fold_word;
    reg  [5:0]  fold_code;
    reg         fold_dirty;
    reg         fold_hazard;
    wire        fold_mode;
    wire        fold_end;
    wire        start_fold;
    wire        lane_fetch;

    // sequences
    reg         reset_clear;
    reg  [7:0]  clear_addr;
    reg         sweep_request;
    reg         clear_request;
    reg         sweep_drain;
    wire        meas_empty;

    // port
    reg  [LANE_BITS-1:0]  writeback_lane;
    reg         writeback_request;
    reg         writeback_entry;
    wire        writeback_fold;
    wire        meas_read_request;
    wire [7:0]  meas_read_addr;
    wire        grant_clear;
    wire        grant_slot;
    wire        grant_writeback;
    wire        grant_meas;

    // pass contexts
    assign pass_base = pass_group * LANE_COUNT;
    assign pass_waiting = context_fetch != context_write;

    always @(posedge clk) begin
        if (pass_start) begin
            context_bin[context_write[0]] <= pass_bin;
            context_base[context_write[0]] <= pass_base;
            context_lag[context_write[0]] <= pass_lag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_write <= 2'd0;
            context_read <= 2'd0;
            context_fetch <= 2'd0;
        end else begin
            if (pass_start)
                context_write <= context_write + 2'd1;
            if (res_valid_or && result_last)
                context_read <= context_read + 2'd1;
            if (fetch_finish && fetch_mode == MODE_PASS)
                context_fetch <= context_fetch + 2'd1;
        end
    end

    // result intake, one lane every two cycles in lane order
    assign result_code = context_base[context_read[0]] + {{(8-LANE_BITS){1'b0}}, result_lane};
    assign result_live = result_code < 8'd64;
    assign result_last = result_lane == LANE_LAST;
    assign slot_alloc = res_valid_or && result_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_lane <= {LANE_BITS{1'b0}};
        else if (res_valid_or && result_last)
            result_lane <= {LANE_BITS{1'b0}};
        else if (res_valid_or)
            result_lane <= result_lane + 1'b1;
    end

    // the absolute values and their order take the spare time before the input register;
    // 19 bits hold them because a pass sum is at most 255 x 2048
    generate
        for (component = 0; component < 8; component = component + 1) begin : g_abs
            wire [19:0] value = res_or[20*component+19:20*component];
            wire [19:0] negated = ~value + 20'd1;
            assign res_abs[19*component+18:19*component] = value[19] ? negated[18:0] : value[18:0];
        end
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_order
            assign res_order[channel] = res_abs[38*channel+18:38*channel] > res_abs[38*channel+37:38*channel+19];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_live <= 1'b0;
        end else begin
            in_valid <= res_valid_or;
            in_live <= slot_alloc;
        end
    end

    always @(posedge clk) begin
        in_lane <= result_lane;
        in_code <= result_code[5:0];
        in_bin <= context_bin[context_read[0]];
        in_lag <= context_lag[context_read[0]];
        in_slot <= free_slot;
        in_abs <= res_abs;
        in_order <= res_order;
    end

    // magnitudes and threshold
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_magnitude
            wire [18:0] a = in_abs[38*channel+18:38*channel];
            wire [18:0] b = in_abs[38*channel+37:38*channel+19];
            wire [18:0] larger = in_order[channel] ? a : b;
            wire [18:0] smaller = in_order[channel] ? b : a;
            wire [20:0] triple = {2'd0, smaller} + {1'b0, smaller, 1'b0};
            assign magnitude[20*channel+19:20*channel] = {1'b0, larger} + {2'd0, triple[20:3]};
        end
    endgenerate

    assign noise_floor = {cfg_noise_min, 6'd0};
    assign in_noise = entry_word[in_lane][21:0];
    assign thr_base = (in_noise > noise_floor) ? in_noise : noise_floor;

    // the multiplier also scales the largest sum of a completed lag, in a cycle without a
    // threshold: the one after the first result of the next lag, or the one before the sweep
    assign lag_complete = mag_valid && mag_live && newest_valid && mag_lag != newest_lag;
    assign convert_now = lag_complete || fetch_state == FETCH_FLUSH;
    assign product_a = convert_now ? newest_max : thr_base;
    assign product_b = convert_now ? cfg_xfrac : cfg_thr;
    assign thr_product = product_a * product_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_valid <= 1'b0;
            mag_live <= 1'b0;
        end else begin
            mag_valid <= in_valid;
            mag_live <= in_live;
        end
    end

    always @(posedge clk) begin
        mag_lane <= in_lane;
        mag_code <= in_code;
        mag_bin <= in_bin;
        mag_lag <= in_lag;
        mag_slot <= in_slot;
        mag_value <= magnitude;
        mag_thr <= thr_product[25:4];
        mag_thr_big <= thr_product[29:26] != 4'd0;
    end

    // channel sum against the threshold and the held peak
    assign channel_sum = {2'd0, mag_value[19:0]} + {2'd0, mag_value[39:20]} + {2'd0, mag_value[59:40]} + {2'd0, mag_value[79:60]};
    assign mag_entry = entry_word[mag_lane];
    assign mag_held = mag_entry[63] && !entry_declare[mag_lane];
    assign above_thr = !mag_thr_big && channel_sum > mag_thr;
    assign above_peak = channel_sum > mag_entry[43:22];
    assign new_peak = mag_valid && mag_live && above_thr && (!mag_held || above_peak);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_live <= 1'b0;
            sum_new <= 1'b0;
        end else begin
            sum_valid <= mag_valid;
            sum_live <= mag_live;
            sum_new <= new_peak;
        end
    end

    always @(posedge clk) begin
        sum_lane <= mag_lane;
        sum_code <= mag_code;
        sum_bin <= mag_bin;
        sum_lag <= mag_lag;
        sum_value <= channel_sum;
    end

    // noise update, new word 0 and the report of a declared peak
    assign sum_entry = entry_word[sum_lane];
    assign sum_declare = entry_declare[sum_lane];
    assign sum_xflag = entry_xflag[sum_lane];
    assign sum_enable = entry_enable[sum_lane];
    assign noise_diff = {1'b0, sum_value} - {1'b0, sum_entry[21:0]};
    assign noise_wide = {{23{noise_diff[22]}}, noise_diff} >> cfg_nshift;
    assign noise_next = {1'b0, sum_entry[21:0]} + noise_wide[22:0];
    assign update_entry = sum_valid && sum_live;
    assign updated_word[63] = sum_new || (sum_entry[63] && !sum_declare);
    assign updated_word[62] = !sum_new && !sum_declare && sum_entry[63] && sum_xflag;
    assign updated_word[61:60] = 2'd0;
    assign updated_word[59:22] = sum_new ? {sum_bin, sum_lag, sum_value} : sum_entry[59:22];
    assign updated_word[21:0] = noise_next[21:0];
    assign pipe_declare = update_entry && sum_declare;

    // cycle 0 of the pass is four cycles before this one
    assign stamp_high = ts[31:2] - 30'd1;

    assign declare_next = (pipe_declare && sum_enable) || (sweep_declare && sweep_enable);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            det_valid <= 1'b0;
        else
            det_valid <= declare_next;
    end

    always @(posedge clk) begin
        if (pipe_declare) begin
            det_flag <= sum_xflag;
            det_sweep <= 1'b0;
            det_bin <= sum_entry[59:58];
            det_code <= sum_code;
            det_stamp <= {stamp_high, ts[1:0]};
            det_lag <= sum_entry[57:44];
            det_sum <= sum_entry[43:22];
        end else begin
            if (sweep_stamp)
                det_stamp <= ts;
            if (sweep_declare) begin
                det_flag <= fetch_xflag;
                det_sweep <= 1'b1;
                det_bin <= fetch_entry[59:58];
                det_code <= fetch_code[5:0];
                det_lag <= fetch_entry[57:44];
                det_sum <= fetch_entry[43:22];
            end
        end
    end

    assign det_word0 = {4'd1, det_flag, det_sweep, det_bin, 2'd0, det_code};
    assign det_words = {det_stamp, 2'd0, det_lag, 10'd0, det_sum};
    assign ev_detection = det_valid;

    // slots: allocated for every live result, kept only for a new peak
    always @(*) begin
        free_found = 1'b0;
        free_slot = {SLOT_BITS{1'b0}};
        first_pending = {SLOT_BITS{1'b0}};
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (!slot_busy[k] || slot_ending[k]) begin
                free_found = 1'b1;
                free_slot = k[SLOT_BITS-1:0];
            end
            if (slot_pending[k])
                first_pending = k[SLOT_BITS-1:0];
        end
    end

    assign slot_request = slot_pending != {SLOTS{1'b0}};

    // a slot whose last word is written in this cycle can take the next result
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot_end
            assign slot_ending[slot] = grant_slot && slot_now == slot && word_now == 2'd2;
        end
    endgenerate

    assign slot_now = slot_active ? slot_select : first_pending;
    assign word_now = slot_active ? slot_word : 2'd0;

    always @(*) begin
        case (word_now)
            2'd0: slot_din = slot_data[slot_now][63:0];
            2'd1: slot_din = slot_data[slot_now][127:64];
            default: slot_din = {32'd0, slot_data[slot_now][159:128]};
        endcase
    end

    always @(posedge clk) begin
        if (slot_alloc) begin
            slot_data[free_slot] <= res_or;
            slot_code[free_slot] <= result_code[5:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= {SLOTS{1'b0}};
            slot_pending <= {SLOTS{1'b0}};
            slot_active <= 1'b0;
            slot_select <= {SLOT_BITS{1'b0}};
            slot_word <= 2'd0;
        end else begin
            for (k = 0; k < SLOTS; k = k + 1) begin
                if (slot_alloc && free_slot == k[SLOT_BITS-1:0])
                    slot_busy[k] <= 1'b1;
                else if (mag_valid && mag_live && mag_slot == k[SLOT_BITS-1:0] && !new_peak)
                    slot_busy[k] <= 1'b0;
                else if (slot_ending[k])
                    slot_busy[k] <= 1'b0;

                if (new_peak && mag_slot == k[SLOT_BITS-1:0])
                    slot_pending[k] <= 1'b1;
                else if (slot_ending[k])
                    slot_pending[k] <= 1'b0;
            end

            if (grant_slot) begin
                slot_active <= word_now != 2'd2;
                slot_select <= slot_now;
                slot_word <= word_now + 2'd1;
            end
        end
    end

    // fetch of word 0: a lane's entry is read for the next pass only once it has been
    // written back from the previous one, and a bin-2 pass decides its declarations here,
    // long before the results
    assign hold_limit = (cfg_hold < 4'd2) ? 4'd2 : (cfg_hold > 4'd6) ? 4'd6 : cfg_hold;
    assign fold_mode = fetch_mode == MODE_FOLD;
    assign lane_fetch = !fold_mode;
    assign fetch_entry = fold_mode ? fold_word : entry_word[fetch_lane];
    assign fetch_skip = fetch_state == FETCH_READ && (fetch_code[7:6] != 2'd0 || (fold_mode && fold_hazard));
    assign fetch_request = fetch_state == FETCH_READ && !fetch_skip && (fold_mode ? !fold_dirty : entry_state[fetch_lane] == ENTRY_FREE);
    assign hold_diff = {1'b0, context_lag[context_fetch[0]]} - {1'b0, fetch_entry[57:44]};
    assign hold_over = !hold_diff[14] && hold_diff[13:0] >= {10'd0, hold_limit};
    assign pass_declare = context_bin[context_fetch[0]] == 2'd2 && fetch_entry[63] && hold_over;

    always @(*) begin
        case (fetch_mode)
            MODE_PASS: fetch_declare = pass_declare;
            MODE_SWEEP: fetch_declare = fetch_entry[63];
            default: fetch_declare = 1'b0;
        endcase
    end

    // a declaration's flag also takes bit 62 of word 0, set by a fold while the code's group was left out
    always @(*) begin
        case (fetch_mode)
            MODE_PASS: fetch_query = pass_declare;
            MODE_CLEAR: fetch_query = 1'b0;
            default: fetch_query = fetch_entry[63];
        endcase
    end

    assign fetch_eval = fetch_state == FETCH_EVAL;
    assign query_start = fetch_eval && fetch_query;
    assign fetch_xflag = query_flag || fetch_entry[62];
    assign fetch_item_done = (fetch_eval && !fetch_query) || (fetch_state == FETCH_FLAG && query_done);
    assign fetch_item_last = fetch_code[5:0] == 6'd63 || (fetch_mode == MODE_PASS && fetch_lane == LANE_LAST) || fold_mode;
    assign fetch_finish = (fetch_item_done && fetch_item_last) || fetch_skip;
    assign sweep_declare = fetch_mode == MODE_SWEEP && fetch_state == FETCH_FLAG && query_done;
    assign sweep_stamp = fetch_mode == MODE_SWEEP && fetch_grant;
    assign sweep_enable = entry_enable[fetch_lane];
    assign meas_push = (fetch_mode == MODE_PASS || fetch_mode == MODE_SWEEP) && fetch_state == FETCH_FLAG && query_done && fetch_declare;

    always @(*) begin
        entries_free = 1'b1;
        for (e = 0; e < LANES; e = e + 1) begin
            if (entry_state[e] != ENTRY_FREE)
                entries_free = 1'b0;
        end
    end

    assign machine_idle = context_read == context_write && !pass_waiting && !in_valid && !mag_valid && !sum_valid && entries_free && slot_busy == {SLOTS{1'b0}}
        && !fold_dirty;
    assign start_pass = fetch_state == FETCH_IDLE && !reset_clear && pass_waiting;
    assign start_sweep = fetch_state == FETCH_IDLE && !reset_clear && machine_idle && !fold_pending && sweep_request;
    assign start_clear = fetch_state == FETCH_IDLE && !reset_clear && machine_idle && !sweep_request && clear_request;
    assign start_fold = fetch_state == FETCH_IDLE && !reset_clear && !pass_waiting && !clear_request && fold_pending && !fold_dirty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
            fetch_mode <= MODE_PASS;
            fetch_lane <= {LANE_BITS{1'b0}};
            fetch_code <= 8'd0;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    fetch_lane <= {LANE_BITS{1'b0}};
                    if (start_pass) begin
                        fetch_state <= FETCH_READ;
                        fetch_mode <= MODE_PASS;
                        fetch_code <= context_base[context_fetch[0]];
                    end else if (start_sweep) begin
                        fetch_state <= FETCH_FLUSH;
                        fetch_mode <= MODE_SWEEP;
                        fetch_code <= 8'd0;
                    end else if (start_clear) begin
                        fetch_state <= FETCH_READ;
                        fetch_mode <= MODE_CLEAR;
                        fetch_code <= 8'd0;
                    end else if (start_fold) begin
                        fetch_state <= FETCH_READ;
                        fetch_mode <= MODE_FOLD;
                        fetch_code <= {2'd0, fold_next};
                    end
                end
                FETCH_READ: begin
                    if (fetch_skip)
                        fetch_state <= FETCH_IDLE;
                    else if (fetch_grant)
                        fetch_state <= FETCH_WAIT;
                end
                FETCH_WAIT: begin
                    fetch_state <= FETCH_EVAL;
                end
                FETCH_FLUSH: begin
                    fetch_state <= FETCH_READ;
                end
                default: begin
                    if (query_start) begin
                        fetch_state <= FETCH_FLAG;
                    end else if (fetch_item_done && fetch_item_last) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (fetch_item_done) begin
                        fetch_state <= FETCH_READ;
                        fetch_code <= fetch_code + 8'd1;
                        if (fetch_mode == MODE_PASS)
                            fetch_lane <= fetch_lane + 1'b1;
                    end
                end
            endcase
        end
    end

    // entries
    always @(posedge clk) begin
        for (e = 0; e < LANES; e = e + 1) begin
            if (fetch_state == FETCH_WAIT && lane_fetch && fetch_lane == e[LANE_BITS-1:0])
                entry_word[e] <= peak_dout;
            else if (fetch_eval && fetch_mode == MODE_CLEAR && fetch_lane == e[LANE_BITS-1:0])
                entry_word[e][63:62] <= 2'd0;
            else if (update_entry && sum_lane == e[LANE_BITS-1:0])
                entry_word[e] <= updated_word;

            // the code's enable is read with its word 0 and kept in the entry, because the
            // next pass starts before this one declares
            if (fetch_grant && lane_fetch && fetch_lane == e[LANE_BITS-1:0]) begin
                entry_code[e] <= fetch_code[5:0];
                entry_enable[e] <= cfg_code_en[fetch_code[5:0]];
            end

            if (fetch_eval && lane_fetch && fetch_lane == e[LANE_BITS-1:0])
                entry_declare[e] <= fetch_declare;

            if (fetch_eval && lane_fetch && !fetch_query && fetch_lane == e[LANE_BITS-1:0])
                entry_xflag[e] <= fetch_entry[62];
            else if (fetch_state == FETCH_FLAG && lane_fetch && query_done && fetch_lane == e[LANE_BITS-1:0])
                entry_xflag[e] <= fetch_xflag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (e = 0; e < LANES; e = e + 1)
                entry_state[e] <= ENTRY_FREE;
        end else begin
            for (e = 0; e < LANES; e = e + 1) begin
                if (grant_writeback && !writeback_fold && writeback_lane == e[LANE_BITS-1:0])
                    entry_state[e] <= ENTRY_FREE;
                else if (update_entry && sum_lane == e[LANE_BITS-1:0])
                    entry_state[e] <= ENTRY_DIRTY;
                else if (fetch_grant && lane_fetch && fetch_lane == e[LANE_BITS-1:0])
                    entry_state[e] <= ENTRY_LOAD;
                else if (fetch_item_done && lane_fetch && fetch_lane == e[LANE_BITS-1:0]) begin
                    case (fetch_mode)
                        MODE_PASS: entry_state[e] <= ENTRY_READY;
                        MODE_SWEEP: entry_state[e] <= ENTRY_FREE;
                        default: entry_state[e] <= fetch_entry[63] ? ENTRY_DIRTY : ENTRY_FREE;
                    endcase
                end
            end
        end
    end

    always @(*) begin
        writeback_entry = 1'b0;
        writeback_lane = {LANE_BITS{1'b0}};
        for (e = LANES - 1; e >= 0; e = e - 1) begin
            if (entry_state[e] == ENTRY_DIRTY) begin
                writeback_entry = 1'b1;
                writeback_lane = e[LANE_BITS-1:0];
            end
        end
        writeback_request = writeback_entry || fold_dirty;
    end

    assign writeback_fold = !writeback_entry;

    // fold: when a lag leaves codes out, each held peak among them is compared with the lag maxima before the
    // next lag is stored; a code whose word 0 sits in an entry is passed over, since its group is computed again
    // and declares it while the lags are held
    assign left_take = left_valid && fetch_state != FETCH_FLUSH;
    assign fold_end = fold_mode && fetch_finish;

    always @(*) begin
        fold_hazard = 1'b0;
        for (e = 0; e < LANES; e = e + 1) begin
            if (entry_state[e] != ENTRY_FREE && entry_code[e] == fetch_code[5:0])
                fold_hazard = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_pending <= 1'b0;
            fold_dirty <= 1'b0;
        end else begin
            if (start_clear)
                fold_pending <= 1'b0;
            else if (left_take)
                fold_pending <= 1'b1;
            else if (fold_end)
                fold_pending <= fold_next != fold_last;

            if (grant_writeback && writeback_fold)
                fold_dirty <= 1'b0;
            else if (fold_mode && fetch_state == FETCH_FLAG && query_done && query_flag && !fold_word[62])
                fold_dirty <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (left_take) begin
            fold_next <= left_first;
            fold_last <= left_last;
        end else if (fold_end) begin
            fold_next <= fold_next + 6'd1;
        end

        if (fold_mode && fetch_state == FETCH_WAIT) begin
            fold_word <= peak_dout;
            fold_code <= fetch_code[5:0];
        end else if (fold_mode && fetch_state == FETCH_FLAG && query_done && query_flag) begin
            fold_word[62] <= 1'b1;
        end
    end

    // cross-code flag
    det_cross_code u_cross_code (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (start_clear),
        .update_valid (update_entry),
        .update_lag   (sum_lag),
        .update_code  (sum_code),
        .update_sum   (sum_value),
        .store_valid  (convert_now && newest_valid),
        .store_scaled (thr_product[29:8]),
        .newest_valid (newest_valid),
        .newest_lag   (newest_lag),
        .newest_max   (newest_max),
        .left_valid   (left_valid),
        .left_first   (left_first),
        .left_last    (left_last),
        .query_start  (query_start),
        .query_lag    (fetch_entry[57:44]),
        .query_code   (fetch_code[5:0]),
        .query_sum    (fetch_entry[43:22]),
        .query_done   (query_done),
        .query_flag   (query_flag)
    );

    // measurement requests
    det_meas_queue #(.DEPTH(MEAS_DEPTH), .COPY(MEAS_COPY)) u_meas_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .push_valid   (meas_push),
        .push_code    (fetch_code[5:0]),
        .push_xflag   (fetch_xflag),
        .push_bin     (fetch_entry[59:58]),
        .push_lag     (fetch_entry[57:44]),
        .push_sum     (fetch_entry[43:22]),
        .drop_valid   (sum_valid && sum_new),
        .drop_code    (sum_code),
        .read_request (meas_read_request),
        .read_addr    (meas_read_addr),
        .read_grant   (grant_meas),
        .peak_dout    (peak_dout),
        .meas_valid   (meas_valid),
        .meas_code    (meas_code),
        .meas_lag     (meas_lag),
        .meas_bin     (meas_bin),
        .meas_sum     (meas_sum),
        .meas_xflag   (meas_xflag),
        .meas_chan    (meas_chan),
        .meas_ready   (meas_ready),
        .empty        (meas_empty),
        .ev_overflow  (ev_meas_overflow)
    );

    // clear after reset, sweep and per-ping clear requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_clear <= 1'b1;
            clear_addr <= 8'd0;
            clear_done <= 1'b0;
        end else if (reset_clear) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
                reset_clear <= 1'b0;
                clear_done <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_request <= 1'b0;
            clear_request <= 1'b0;
            sweep_drain <= 1'b0;
            sweep_done <= 1'b0;
        end else begin
            if (close_sweep)
                sweep_request <= 1'b1;
            else if (start_sweep)
                sweep_request <= 1'b0;

            if (ping_clear)
                clear_request <= 1'b1;
            else if (start_clear)
                clear_request <= 1'b0;

            // done once every declaration of the window has been taken by meas_assoc
            if (fetch_finish && fetch_mode == MODE_SWEEP)
                sweep_drain <= 1'b1;
            else if (meas_empty)
                sweep_drain <= 1'b0;

            sweep_done <= sweep_drain && meas_empty;
        end
    end

    // any state that moves without a new pass, sweep or clear
    assign active = context_read != context_write || pass_waiting || in_valid || mag_valid || sum_valid || !entries_free
        || slot_busy != {SLOTS{1'b0}} || fetch_state != FETCH_IDLE || reset_clear || sweep_request || clear_request
        || sweep_drain || sweep_done || det_valid || !meas_empty || fold_pending || fold_dirty;
    assign meas_pending = !meas_empty;

    // port of u_peak
    assign grant_clear = reset_clear;
    assign grant_slot = !reset_clear && slot_request;
    assign grant_writeback = !reset_clear && !slot_request && writeback_request;
    assign grant_meas = !reset_clear && !slot_request && !writeback_request && meas_read_request;
    assign fetch_grant = !reset_clear && !slot_request && !writeback_request && !meas_read_request && fetch_request;

    assign peak_men = grant_clear || grant_slot || grant_writeback || grant_meas || fetch_grant;
    assign peak_wen = grant_clear || grant_slot || grant_writeback;
    assign peak_ren = grant_meas || fetch_grant;

    always @(*) begin
        if (reset_clear)
            peak_addr = clear_addr;
        else if (slot_request)
            peak_addr = {slot_code[slot_now], word_now + 2'd1};
        else if (writeback_request)
            peak_addr = writeback_fold ? {fold_code, 2'd0} : {entry_code[writeback_lane], 2'd0};
        else if (meas_read_request)
            peak_addr = meas_read_addr;
        else
            peak_addr = {fetch_code[5:0], 2'd0};
    end

    always @(*) begin
        if (reset_clear)
            peak_din = 64'd0;
        else if (slot_request)
            peak_din = slot_din;
        else if (writeback_fold)
            peak_din = fold_word;
        else
            peak_din = entry_word[writeback_lane];
    end

    // checks
`ifndef SYNTHESIS
    reg writeback_hazard;
    reg reset_held = 1'b0;
    reg reset_seen = 1'b0;

    // checks start once a reset has been held for two cycles, because the state before it is
    // arbitrary and a single low cycle at power-up may not reach the lanes behind their gates
    always @(posedge clk) begin
        reset_held <= !rst_n;
        if (!rst_n && reset_held)
            reset_seen <= 1'b1;
    end

    always @(*) begin
        writeback_hazard = 1'b0;
        for (e = 0; e < LANES; e = e + 1) begin
            if (entry_state[e] == ENTRY_DIRTY && entry_code[e] == fetch_code[5:0])
                writeback_hazard = 1'b1;
        end
        if (fold_dirty && fold_code == fetch_code[5:0])
            writeback_hazard = 1'b1;
    end

    // the fold must never read a code whose word 0 is in an entry, whose write-back would undo its own
    reg fold_entry_code;

    always @(*) begin
        fold_entry_code = 1'b0;
        for (e = 0; e < LANES; e = e + 1) begin
            if (entry_state[e] == ENTRY_LOAD || entry_state[e] == ENTRY_READY || entry_state[e] == ENTRY_DIRTY)
                if (entry_code[e] == fetch_code[5:0])
                    fold_entry_code = 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fetch_grant && fold_mode |-> !fold_entry_code)
        else $error("fold read word 0 of code %0d while an entry holds it", fetch_code);

    // the next lag stored would overwrite the oldest lag that a pending fold compares
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) convert_now && newest_valid |-> !fold_pending)
        else $error("lag stored while the fold of codes %0d to %0d is pending", fold_next, fold_last);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fetch_grant |-> !writeback_hazard)
        else $error("word 0 of code %0d read while its write-back is pending", fetch_code);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid && in_live |-> entry_state[in_lane] == ENTRY_READY && entry_code[in_lane] == in_code)
        else $error("word 0 of code %0d not prefetched before its result", in_code);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) slot_alloc |-> free_found)
        else $error("no free slot for the result of code %0d", result_code);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_start |-> context_write - context_read != 2'd2)
        else $error("third pass started before the results of the first");
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) convert_now |-> !in_valid)
        else $error("lag maximum scaled in a cycle with a threshold to compute");
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_start |-> !reset_clear && (fetch_mode == MODE_PASS || fetch_mode == MODE_FOLD || fetch_state == FETCH_IDLE))
        else $error("pass started during a clear or sweep");
`endif

endmodule
