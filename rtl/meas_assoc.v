module meas_assoc (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         meas_valid,
    input  wire [5:0]   meas_code,
    input  wire [13:0]  meas_lag,
    input  wire [1:0]   meas_bin,
    input  wire [21:0]  meas_sum,
    input  wire         meas_xflag,
    input  wire [159:0] meas_chan,
    output reg          meas_ready,

    input  wire         ping_clear,
    input  wire [13:0]  cfg_turn,
    input  wire [7:0]   cfg_sfrac,
    input  wire [7:0]   cfg_xfrac,
    input  wire [63:0]  cfg_code_en,

    output reg          cand_men,
    output reg          cand_wen,
    output reg          cand_ren,
    output reg  [7:0]   cand_addr,
    output reg  [63:0]  cand_din,
    input  wire [63:0]  cand_dout,

    input  wire         assoc_req,
    input  wire [5:0]   assoc_target,
    input  wire         assoc_active,
    input  wire [23:0]  assoc_pred_x,
    input  wire [23:0]  assoc_pred_y,
    input  wire [23:0]  assoc_pred_z,
    input  wire [39:0]  assoc_gate_x,
    input  wire [39:0]  assoc_gate_y,
    input  wire [39:0]  assoc_gate_z,
    output reg          assoc_done,
    output reg          assoc_found,
    output reg  [23:0]  assoc_x,
    output reg  [23:0]  assoc_y,
    output reg  [23:0]  assoc_z,

    output reg          meas_idle,
    output reg          clear_done,
    output reg          ev_cand_overflow,
    output wire         active
);

    localparam [2:0] ST_CLEAR = 3'd0;
    localparam [2:0] ST_IDLE = 3'd1;
    localparam [2:0] ST_MEAS = 3'd2;
    localparam [2:0] ST_ASSOC = 3'd3;
    localparam [2:0] ST_GUARD = 3'd4;

    localparam [1:0] PH_STREAM = 2'd0;
    localparam [1:0] PH_SIDE = 2'd1;
    localparam [1:0] PH_CAND = 2'd2;
    localparam [1:0] PH_WRITE = 2'd3;

    localparam [1:0] DIN_ZERO = 2'd0;
    localparam [1:0] DIN_ARRIVAL = 2'd1;
    localparam [1:0] DIN_RING = 2'd2;

    integer index;

    // sequencing
    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [1:0] phase;
    reg  [8:0] count;
    reg        clear_pending;
    wire       meas_end;
    wire       start_clear;
    wire       start_meas;
    wire       start_assoc;
    wire       clear_pending_next;
    wire       stream_end;
    wire       side_end;
    reg        cand_end;
    wire       assoc_last;
    wire       assoc_withdrawn;

    assign meas_end = state == ST_MEAS && count == 9'd29;
    assign start_clear = state == ST_IDLE && clear_pending;
    assign start_meas = state == ST_IDLE && meas_valid && meas_ready;
    assign start_assoc = state == ST_IDLE && !clear_pending && assoc_req && !meas_valid;
    assign clear_pending_next = (clear_pending || ping_clear) && !start_clear;
    assign stream_end = state == ST_ASSOC && phase == PH_STREAM && count == 9'd263;
    assign side_end = state == ST_ASSOC && phase == PH_SIDE && count == 9'd11;
    assign assoc_last = state == ST_ASSOC && phase == PH_WRITE && count == 9'd3;
    assign assoc_withdrawn = state == ST_ASSOC && !assoc_req;
    assign active = state != ST_IDLE || clear_pending;

    always @(*) begin
        state_next = state;
        case (state)
            ST_CLEAR: begin
                if (count == 9'd255)
                    state_next = ST_IDLE;
            end
            ST_IDLE: begin
                if (start_clear)
                    state_next = ST_CLEAR;
                else if (start_meas)
                    state_next = ST_MEAS;
                else if (start_assoc)
                    state_next = ST_ASSOC;
            end
            ST_MEAS: begin
                if (meas_end)
                    state_next = ST_IDLE;
            end
            // a request that falls before assoc_done comes from a tracker reset and is dropped whole,
            // because its target, prediction and gate are already cleared
            ST_ASSOC: begin
                if (assoc_withdrawn)
                    state_next = ST_IDLE;
                else if (assoc_last)
                    state_next = ST_GUARD;
            end
            // assoc_req falls one cycle after assoc_done, so it is ignored for two cycles
            ST_GUARD: begin
                if (count == 9'd1)
                    state_next = ST_IDLE;
            end
            default: state_next = ST_IDLE;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_CLEAR;
            phase <= PH_STREAM;
            count <= 9'd0;
            clear_pending <= 1'b0;
            clear_done <= 1'b0;
            meas_ready <= 1'b0;
            meas_idle <= 1'b0;
        end else begin
            state <= state_next;
            clear_pending <= clear_pending_next;
            meas_ready <= state_next == ST_IDLE && !clear_pending_next;
            meas_idle <= !meas_valid && state_next != ST_MEAS;
            if (state == ST_CLEAR && state_next == ST_IDLE)
                clear_done <= 1'b1;

            if (state_next != state || stream_end || side_end || cand_end)
                count <= 9'd0;
            else if (state != ST_IDLE && !(state == ST_ASSOC && phase == PH_CAND))
                count <= count + 9'd1;

            if (start_assoc)
                phase <= PH_STREAM;
            else if (stream_end)
                phase <= PH_SIDE;
            else if (side_end)
                phase <= PH_CAND;
            else if (cand_end)
                phase <= PH_WRITE;
        end
    end

    // channel phases, channels 0 and 1 first, then 2 and 3
    reg  [3:0]  sub;
    reg  [19:0] cordic_angle;
    wire [3:0]  cordic_step;
    wire        cordic_run;
    wire        cordic_turn;
    wire        second_pair;
    wire [15:0] phase_a;
    wire [15:0] phase_b;
    reg  [15:0] phase_q [0:1];
    reg  [79:0] chan_hold;

    assign second_pair = state == ST_MEAS && count == 9'd14;
    assign cordic_run = state == ST_MEAS && count != 9'd14 && count != 9'd29;
    assign cordic_turn = sub == 4'd0;
    assign cordic_step = cordic_turn ? 4'd0 : sub - 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sub <= 4'd0;
        else if (start_meas || second_pair)
            sub <= 4'd0;
        else if (cordic_run)
            sub <= sub + 4'd1;
    end

    always @(*) begin
        case (sub)
            4'd0: cordic_angle = 20'h40000;
            4'd1: cordic_angle = 20'd131072;
            4'd2: cordic_angle = 20'd77376;
            4'd3: cordic_angle = 20'd40884;
            4'd4: cordic_angle = 20'd20753;
            4'd5: cordic_angle = 20'd10417;
            4'd6: cordic_angle = 20'd5213;
            4'd7: cordic_angle = 20'd2607;
            4'd8: cordic_angle = 20'd1304;
            4'd9: cordic_angle = 20'd652;
            4'd10: cordic_angle = 20'd326;
            4'd11: cordic_angle = 20'd163;
            4'd12: cordic_angle = 20'd81;
            default: cordic_angle = 20'd41;
        endcase
    end

    cordic_vector u_cordic_a (
        .clk   (clk),
        .load  (start_meas || second_pair),
        .run   (cordic_run),
        .turn  (cordic_turn),
        .step  (cordic_step),
        .angle (cordic_angle),
        .i_in  (second_pair ? chan_hold[19:0] : meas_chan[19:0]),
        .q_in  (second_pair ? chan_hold[39:20] : meas_chan[39:20]),
        .phase (phase_a)
    );

    cordic_vector u_cordic_b (
        .clk   (clk),
        .load  (start_meas || second_pair),
        .run   (cordic_run),
        .turn  (cordic_turn),
        .step  (cordic_step),
        .angle (cordic_angle),
        .i_in  (second_pair ? chan_hold[59:40] : meas_chan[59:40]),
        .q_in  (second_pair ? chan_hold[79:60] : meas_chan[79:60]),
        .phase (phase_b)
    );

    always @(posedge clk) begin
        if (second_pair) begin
            phase_q[0] <= phase_a;
            phase_q[1] <= phase_b;
        end
    end

    // direction cosines, with channels 2 and 3 straight from the units
    wire [15:0] diff_01;
    wire [15:0] diff_32;
    wire [15:0] diff_03;
    wire [15:0] diff_12;
    wire [16:0] sum_x;
    wire [16:0] sum_y;
    reg  [15:0] cosine_x;
    reg  [15:0] cosine_y;

    assign diff_01 = phase_q[0] - phase_q[1];
    assign diff_32 = phase_b - phase_a;
    assign diff_03 = phase_q[0] - phase_b;
    assign diff_12 = phase_q[1] - phase_a;
    assign sum_x = {diff_01[15], diff_01} + {diff_32[15], diff_32} + 17'd1;
    assign sum_y = {diff_03[15], diff_03} + {diff_12[15], diff_12} + 17'd1;

    always @(posedge clk) begin
        if (meas_end) begin
            cosine_x <= sum_x[16:1];
            cosine_y <= sum_y[16:1];
        end
    end

    // declaration, with channels 2 and 3 kept for the second pair
    reg  [5:0]  decl_code;
    reg  [13:0] decl_lag;
    reg  [1:0]  decl_bin;
    reg         decl_xflag;
    reg  [11:0] decl_sum;
    reg  [3:0]  sum_exp;
    reg  [21:0] sum_shifted;
    wire [11:0] sum_code;

    always @(*) begin
        sum_exp = 4'd0;
        for (index = 0; index < 14; index = index + 1) begin
            if (meas_sum[index + 8])
                sum_exp = index[3:0] + 4'd1;
        end
        sum_shifted = meas_sum >> sum_exp;
    end

    assign sum_code = {sum_exp, sum_shifted[7:0]};

    always @(posedge clk) begin
        if (start_meas) begin
            decl_code <= meas_code;
            decl_lag <= meas_lag;
            decl_bin <= meas_bin;
            decl_xflag <= meas_xflag;
            decl_sum <= sum_code;
            chan_hold <= meas_chan[159:80];
        end
    end

    // slot for the new arrival
    reg         free_found;
    reg  [1:0]  free_slot;
    reg  [11:0] weak_sum;
    reg  [1:0]  weak_slot;
    reg         store_enable;
    reg  [1:0]  store_slot;
    wire        slot_data;
    wire [1:0]  slot_index;

    assign slot_data = state == ST_MEAS && count >= 9'd5 && count <= 9'd8;
    assign slot_index = count[1:0] - 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_found <= 1'b0;
            free_slot <= 2'd0;
            weak_sum <= 12'hfff;
            weak_slot <= 2'd0;
            store_enable <= 1'b0;
            store_slot <= 2'd0;
            ev_cand_overflow <= 1'b0;
        end else begin
            ev_cand_overflow <= 1'b0;
            if (start_meas) begin
                free_found <= 1'b0;
                weak_sum <= 12'hfff;
                weak_slot <= 2'd0;
            end else if (slot_data) begin
                if (!free_found && !cand_dout[63]) begin
                    free_found <= 1'b1;
                    free_slot <= slot_index;
                end
                if (cand_dout[13:2] < weak_sum) begin
                    weak_sum <= cand_dout[13:2];
                    weak_slot <= slot_index;
                end
            end
            if (state == ST_MEAS && count == 9'd9) begin
                store_enable <= free_found || decl_sum > weak_sum;
                store_slot <= free_found ? free_slot : weak_slot;
                ev_cand_overflow <= !free_found;
            end
        end
    end

    // own slots of the target in a ring, the current one at the head
    reg  [61:0] ring_word [0:3];
    reg  [3:0]  reject_cross;
    reg  [3:0]  reject_side;
    reg  [3:0]  gate_out;
    wire [3:0]  ring_valid;
    wire [3:0]  ring_passed;
    wire [13:0] ring_lag [0:3];
    wire [29:0] ring_scaled [0:3];
    wire [21:0] ring_shift [0:3];
    wire [61:0] head;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_ring
            assign ring_valid[slot] = ring_word[slot][61];
            assign ring_passed[slot] = ring_valid[slot] && !reject_cross[slot];
            assign ring_lag[slot] = ring_word[slot][57:44];
            assign ring_shift[slot] = {14'd0, ring_word[slot][7:0]} << ring_word[slot][11:8];
            assign ring_scaled[slot] = {ring_shift[slot], 8'd0};
        end
    endgenerate

    assign head = ring_word[0];

    // stream of slots through the rejection compare
    reg        issue_read;
    reg        issue_own;
    reg  [7:0] issue_addr;
    reg        p1_read;
    reg        p1_own;
    reg  [5:0] p1_code;
    reg        p2_read;
    reg        p2_own;
    reg  [5:0] p2_code;
    reg        side_inject;
    reg        a_valid;
    reg        a_side;
    reg  [13:0] a_lag;
    reg  [7:0]  a_mant;
    reg  [3:0]  a_exp;
    reg        b_valid;
    reg        b_side;
    reg  [13:0] b_lag;
    reg  [29:0] b_threshold;
    wire [7:0]  fraction;
    wire [15:0] fraction_product;
    wire [29:0] threshold;
    reg  [3:0]  hit;
    reg  [14:0] lag_diff;
    wire        side_compare;
    wire        capture;

    always @(*) begin
        issue_read = 1'b0;
        issue_own = 1'b0;
        issue_addr = count[7:0] - 8'd4;
        if (state == ST_ASSOC && phase == PH_STREAM) begin
            if (count < 9'd4) begin
                issue_read = 1'b1;
                issue_own = 1'b1;
                issue_addr = {assoc_target, count[1:0]};
            end else if (count < 9'd260) begin
                issue_read = 1'b1;
            end
        end
        side_inject = state == ST_ASSOC && phase == PH_SIDE && (count == 9'd0 || count == 9'd3 || count == 9'd6 || count == 9'd9);
    end

    assign side_compare = b_side;
    assign capture = p2_read && p2_own;
    assign fraction = a_side ? cfg_sfrac : cfg_xfrac;
    assign fraction_product = fraction * a_mant;
    assign threshold = {14'd0, fraction_product} << a_exp;

    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            lag_diff = {1'b0, ring_lag[index]} - {1'b0, b_lag};
            hit[index] = b_valid && ring_scaled[index] < b_threshold && lag_diff + 15'd508 <= 15'd1016;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_read <= 1'b0;
            p1_own <= 1'b0;
            p2_read <= 1'b0;
            p2_own <= 1'b0;
            a_valid <= 1'b0;
            a_side <= 1'b0;
            b_valid <= 1'b0;
            b_side <= 1'b0;
        end else begin
            p1_read <= issue_read;
            p1_own <= issue_own;
            p2_read <= p1_read;
            p2_own <= p1_own;
            a_valid <= (p2_read && !p2_own && cand_dout[63] && p2_code != assoc_target) || (side_inject && ring_passed[0]);
            a_side <= side_inject;
            b_valid <= a_valid;
            b_side <= a_side;
        end
    end

    always @(posedge clk) begin
        p1_code <= issue_addr[7:2];
        p2_code <= p1_code;
        if (side_inject) begin
            a_lag <= head[57:44];
            a_mant <= head[7:0];
            a_exp <= head[11:8];
        end else begin
            a_lag <= cand_dout[59:46];
            a_mant <= cand_dout[9:2];
            a_exp <= cand_dout[13:10];
        end
        b_lag <= a_lag;
        b_threshold <= threshold;
    end

    // candidate position and gate
    reg  [1:0]  cand_slot;
    reg  [6:0]  cand_count;
    wire        cand_phase;
    wire        is_candidate;
    wire        cand_skip;
    wire [15:0] head_cx;
    wire [15:0] head_cy;
    wire [14:0] turn_offset;
    wire [15:0] range_diff;
    reg  [13:0] range_q;
    reg  [31:0] radicand_q;
    wire [31:0] radicand_base;
    wire [31:0] radicand_next;
    wire [30:0] radicand;
    reg  [23:0] pos_x;
    reg  [23:0] pos_y;
    reg  [23:0] pos_z;
    reg  [23:0] pos_select;
    reg  [23:0] pred_select;
    reg  [39:0] gate_select;
    wire [24:0] delta;
    wire        delta_big;
    reg         big_q;
    reg         inside_x;
    reg         inside_y;
    wire        inside_now;
    wire        acceptable;
    reg  [13:0] chosen_lag;
    reg         target_enable;
    reg         load_mult;
    reg  [20:0] mcand;
    reg  [20:0] mplier;
    wire [41:0] product;
    wire [30:0] rounded;
    wire        load_root;
    wire [15:0] root;

    assign cand_phase = state == ST_ASSOC && phase == PH_CAND;
    assign is_candidate = ring_passed[0] && !reject_side[0];
    assign cand_skip = cand_phase && cand_count == 7'd0 && !is_candidate;

    always @(*) begin
        cand_end = cand_slot == 2'd3 && cand_phase && (cand_count == 7'd96 || cand_skip);
    end

    assign head_cx = head[43:28];
    assign head_cy = head[27:12];

    // range, clamped at zero
    assign turn_offset = 15'd509 + {1'b0, cfg_turn};
    assign range_diff = {2'b00, head[57:44]} - {1'b0, turn_offset};

    // 2^30 - cx^2 - cy^2, zero when negative
    assign radicand_base = cand_count == 7'd12 ? 32'h40000000 : radicand_q;
    assign radicand_next = radicand_base - product[31:0];
    assign radicand = radicand_next[31] ? 31'd0 : radicand_next[30:0];
    assign load_root = cand_phase && cand_count == 7'd24;

    assign rounded = product[30:0] + 31'd64;

    always @(*) begin
        pos_select = pos_x;
        pred_select = assoc_pred_x;
        gate_select = assoc_gate_x;
        if (cand_count == 7'd72) begin
            pos_select = pos_y;
            pred_select = assoc_pred_y;
        end
        if (cand_count == 7'd84) begin
            pos_select = pos_z;
            pred_select = assoc_pred_z;
            gate_select = assoc_gate_y;
        end
        if (cand_count == 7'd96)
            gate_select = assoc_gate_z;
    end

    assign delta = {pos_select[23], pos_select} - {pred_select[23], pred_select};
    assign delta_big = delta[24:20] != 5'd0 && delta[24:20] != 5'h1f;
    assign inside_now = !big_q && product[40:0] <= {1'b0, gate_select};
    assign acceptable = !assoc_active || (inside_x && inside_y && inside_now);

    always @(*) begin
        load_mult = 1'b0;
        mcand = {{5{head_cx[15]}}, head_cx};
        mplier = {{5{head_cx[15]}}, head_cx};
        if (cand_phase) begin
            case (cand_count)
                7'd0: begin
                    load_mult = is_candidate;
                end
                7'd12: begin
                    load_mult = 1'b1;
                    mcand = {{5{head_cy[15]}}, head_cy};
                    mplier = {{5{head_cy[15]}}, head_cy};
                end
                7'd24: begin
                    load_mult = 1'b1;
                    mplier = {7'd0, range_q};
                end
                7'd36: begin
                    load_mult = 1'b1;
                    mcand = {{5{head_cy[15]}}, head_cy};
                    mplier = {7'd0, range_q};
                end
                7'd48: begin
                    load_mult = 1'b1;
                    mcand = {5'd0, root};
                    mplier = {7'd0, range_q};
                end
                7'd60, 7'd72, 7'd84: begin
                    load_mult = 1'b1;
                    mcand = delta[20:0];
                    mplier = delta[20:0];
                end
                default: begin
                    load_mult = 1'b0;
                end
            endcase
        end
    end

    serial_mult u_mult (
        .clk          (clk),
        .rst_n        (rst_n),
        .load         (load_mult),
        .multiplicand (mcand),
        .multiplier   (mplier),
        .product      (product)
    );

    isqrt u_root (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (load_root),
        .radicand (radicand),
        .root     (root)
    );

    always @(posedge clk) begin
        if (cand_phase) begin
            if (cand_count == 7'd0)
                range_q <= range_diff[15] ? 14'd0 : range_diff[13:0];
            if (cand_count == 7'd12)
                radicand_q <= radicand_next;
            if (cand_count == 7'd36)
                pos_x <= rounded[30:7];
            if (cand_count == 7'd48)
                pos_y <= rounded[30:7];
            if (cand_count == 7'd60)
                pos_z <= rounded[30:7];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inside_x <= 1'b0;
            inside_y <= 1'b0;
            big_q <= 1'b0;
        end else if (cand_phase) begin
            if (cand_count == 7'd72)
                inside_x <= inside_now;
            if (cand_count == 7'd84)
                inside_y <= inside_now;
            if (cand_count == 7'd60 || cand_count == 7'd72 || cand_count == 7'd84)
                big_q <= delta_big;
        end
    end

    // ring moves, rejection flags and the choice
    wire        ring_shift_in;
    wire        ring_rotate;
    reg  [1:0]  din_sel;

    assign ring_shift_in = capture;
    assign ring_rotate = side_compare || (cand_phase && (cand_count == 7'd96 || cand_skip)) || (cand_wen && din_sel == DIN_RING);

    always @(posedge clk) begin
        if (ring_shift_in || ring_rotate) begin
            for (index = 0; index < 3; index = index + 1)
                ring_word[index] <= ring_word[index + 1];
            ring_word[3] <= ring_shift_in ? cand_dout[63:2] : ring_word[0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_slot <= 2'd0;
            cand_count <= 7'd0;
            reject_cross <= 4'd0;
            reject_side <= 4'd0;
            gate_out <= 4'd0;
            chosen_lag <= 14'd0;
            target_enable <= 1'b0;
            assoc_found <= 1'b0;
            assoc_x <= 24'd0;
            assoc_y <= 24'd0;
            assoc_z <= 24'd0;
            assoc_done <= 1'b0;
        end else begin
            assoc_done <= assoc_last && !assoc_withdrawn;

            if (start_assoc) begin
                cand_slot <= 2'd0;
                cand_count <= 7'd0;
                target_enable <= cfg_code_en[assoc_target];
                assoc_found <= 1'b0;
                assoc_x <= 24'd0;
                assoc_y <= 24'd0;
                assoc_z <= 24'd0;
            end

            if (ring_shift_in) begin
                reject_cross <= {cand_dout[62], reject_cross[3:1]};
                reject_side <= {1'b0, reject_side[3:1]};
                gate_out <= {1'b0, gate_out[3:1]};
            end else if (side_compare) begin
                reject_cross <= {reject_cross[0], reject_cross[3:1]};
                reject_side <= {reject_side[0] | (hit[0] & ring_passed[0]), reject_side[3:1] | (hit[3:1] & ring_passed[3:1])};
                gate_out <= {gate_out[0], gate_out[3:1]};
            end else if (ring_rotate) begin
                reject_cross <= {reject_cross[0], reject_cross[3:1]};
                reject_side <= {reject_side[0], reject_side[3:1]};
                gate_out <= {gate_out[0] | (cand_count == 7'd96 && cand_phase && !acceptable), gate_out[3:1]};
            end else if (b_valid && !b_side) begin
                reject_cross <= reject_cross | hit;
            end

            if (cand_phase) begin
                if (cand_count == 7'd96 || cand_skip) begin
                    cand_count <= 7'd0;
                    cand_slot <= cand_slot + 2'd1;
                end else begin
                    cand_count <= cand_count + 7'd1;
                end
                if (cand_count == 7'd96 && acceptable && target_enable && (!assoc_found || head[57:44] < chosen_lag)) begin
                    assoc_found <= 1'b1;
                    chosen_lag <= head[57:44];
                    assoc_x <= pos_x;
                    assoc_y <= pos_y;
                    assoc_z <= pos_z;
                end
            end
        end
    end

    // memory port
    reg  [1:0]  outcome;
    wire [63:0] arrival_word;
    wire [63:0] result_word;

    always @(*) begin
        outcome = 2'd0;
        if (reject_cross[0])
            outcome = 2'd1;
        else if (reject_side[0])
            outcome = 2'd2;
        else if (gate_out[0])
            outcome = 2'd3;
    end

    assign arrival_word = {1'b1, decl_xflag, decl_bin, decl_lag, cosine_x, cosine_y, decl_sum, 2'd0};
    assign result_word = head[61] ? {head, outcome} : 64'd0;

    always @(*) begin
        case (din_sel)
            DIN_ARRIVAL: cand_din = arrival_word;
            DIN_RING: cand_din = result_word;
            default: cand_din = 64'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_men <= 1'b0;
            cand_wen <= 1'b0;
            cand_ren <= 1'b0;
            cand_addr <= 8'd0;
            din_sel <= DIN_ZERO;
        end else begin
            cand_men <= 1'b0;
            cand_wen <= 1'b0;
            cand_ren <= 1'b0;
            din_sel <= DIN_ZERO;
            if (state == ST_CLEAR) begin
                cand_men <= 1'b1;
                cand_wen <= 1'b1;
                cand_addr <= count[7:0];
            end
            if (state == ST_MEAS && count >= 9'd3 && count <= 9'd6) begin
                cand_men <= 1'b1;
                cand_ren <= 1'b1;
                cand_addr <= {decl_code, count[1:0] + 2'd1};
            end
            if (meas_end && store_enable) begin
                cand_men <= 1'b1;
                cand_wen <= 1'b1;
                cand_addr <= {decl_code, store_slot};
                din_sel <= DIN_ARRIVAL;
            end
            if (issue_read) begin
                cand_men <= 1'b1;
                cand_ren <= 1'b1;
                cand_addr <= issue_addr;
            end
            if (state == ST_ASSOC && phase == PH_WRITE && !assoc_withdrawn) begin
                cand_men <= 1'b1;
                cand_wen <= 1'b1;
                cand_addr <= {assoc_target, count[1:0]};
                din_sel <= DIN_RING;
            end
        end
    end

endmodule
