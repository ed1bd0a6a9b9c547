module trk_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [2:0]   program_select,
    output wire         done,
    input  wire [127:0] cfg_trk,
    input  wire [71:0]  meas,
    output wire         mem_req,
    output wire         mem_we,
    output wire [3:0]   mem_word,
    input  wire [63:0]  mem_rdata,
    input  wire         status_load,
    input  wire [63:0]  status_word,
    output reg  [63:0]  memory_word,
    output wire [71:0]  assoc_pred,
    output wire [119:0] assoc_gate
);

    localparam integer REGISTERS = 8;

    localparam [2:0] KIND_MAC = 3'd0;
    localparam [2:0] KIND_NORM = 3'd1;
    localparam [2:0] KIND_EXP2 = 3'd2;
    localparam [2:0] KIND_LOAD = 3'd3;
    localparam [2:0] KIND_STORE = 3'd4;
    localparam [2:0] KIND_HOLD = 3'd5;
    localparam [2:0] KIND_END = 3'd6;

    localparam [4:0] SOURCE_A_ML = 5'd8;
    localparam [4:0] SOURCE_A_MH = 5'd9;
    localparam [4:0] SOURCE_A_MT = 5'd10;
    localparam [4:0] SOURCE_A_NM0 = 5'd11;
    localparam [4:0] SOURCE_A_NM1 = 5'd12;
    localparam [4:0] SOURCE_A_NS0 = 5'd13;
    localparam [4:0] SOURCE_A_NS1 = 5'd14;
    localparam [4:0] SOURCE_A_NL0 = 5'd15;
    localparam [4:0] SOURCE_A_NL1 = 5'd16;
    localparam [4:0] SOURCE_A_EX = 5'd17;
    localparam [4:0] SOURCE_A_Z = 5'd18;
    localparam [4:0] SOURCE_A_QLO = 5'd19;
    localparam [4:0] SOURCE_A_QHI = 5'd20;
    localparam [4:0] SOURCE_A_RM = 5'd21;
    localparam [4:0] SOURCE_A_PSW = 5'd22;
    localparam [4:0] SOURCE_A_IVAR = 5'd23;
    localparam [4:0] SOURCE_A_IVV = 5'd24;
    localparam [4:0] SOURCE_A_ONE = 5'd25;

    localparam [4:0] SOURCE_B_MT = 5'd8;
    localparam [4:0] SOURCE_B_NS0 = 5'd9;
    localparam [4:0] SOURCE_B_NS1 = 5'd10;
    localparam [4:0] SOURCE_B_PSW = 5'd11;
    localparam [4:0] SOURCE_B_K2S = 5'd12;
    localparam [4:0] SOURCE_B_1 = 5'd14;
    localparam [4:0] SOURCE_B_2 = 5'd15;
    localparam [4:0] SOURCE_B_4 = 5'd16;
    localparam [4:0] SOURCE_B_8 = 5'd17;
    localparam [4:0] SOURCE_B_16 = 5'd18;
    localparam [4:0] SOURCE_B_64 = 5'd19;
    localparam [4:0] SOURCE_B_4096 = 5'd20;
    localparam [4:0] SOURCE_B_ONE = 5'd21;
    localparam [4:0] SOURCE_B_47274 = 5'd22;
    localparam [4:0] SOURCE_B_2P17 = 5'd23;
    localparam [4:0] SOURCE_B_2P21 = 5'd24;
    localparam [4:0] SOURCE_B_2P22 = 5'd25;
    localparam [4:0] SOURCE_B_3P21 = 5'd26;

    localparam [4:0] DEST_ML = 5'd8;
    localparam [4:0] DEST_MH = 5'd9;
    localparam [4:0] DEST_MT = 5'd10;
    localparam [4:0] DEST_MG = 5'd11;
    localparam [4:0] DEST_RPT = 5'd12;

    localparam [1:0] VAR_FULL = 2'd1;
    localparam [1:0] VAR_HALF = 2'd2;

    localparam [1:0] CLAMP_POS = 2'd1;
    localparam [1:0] CLAMP_PROB = 2'd2;

    // instruction fetch and issue
    reg  [8:0]  pc;
    reg  [26:0] ir;
    reg         ir_loaded;
    reg  [2:0]  hold;
    reg         second;
    reg         fresh;
    reg         running;
    reg  [1:0]  axis;
    wire [26:0] rom_word;
    wire [8:0]  rom_entry;
    wire [10:0] mode_fields;

    wire [2:0] ir_kind = ir[26:24];
    wire [2:0] ir_wait = ir[23:21];
    wire [4:0] field_a = ir[20:16];
    wire [4:0] field_b = ir[15:11];
    wire       field_negate = ir[10];
    wire [4:0] field_dest = ir[9:5];
    wire [4:0] field_mode = ir[4:0];
    wire [5:0] field_shift = mode_fields[10:5];
    wire [1:0] field_var = mode_fields[4:3];
    wire       field_set = mode_fields[2];
    wire [1:0] field_clamp = mode_fields[1:0];

    trk_program u_program (
        .addr           (pc),
        .program_select (program_select),
        .mode           (field_mode),
        .word           (rom_word),
        .entry          (rom_entry),
        .writeback      (mode_fields)
    );

    // slices of operand B: a constant takes only those that are not zero
    wire       b_high_only = field_b == SOURCE_B_4096 || field_b == SOURCE_B_ONE || field_b == SOURCE_B_2P17
                             || field_b == SOURCE_B_2P21 || field_b == SOURCE_B_2P22 || field_b == SOURCE_B_3P21;
    wire       b_both = field_b < 5'd8 || field_b == SOURCE_B_MT || field_b == SOURCE_B_NS0 || field_b == SOURCE_B_NS1
                        || field_b == SOURCE_B_PSW || field_b == SOURCE_B_K2S || field_b == SOURCE_B_47274;

    // a product whose operand B needs both slices issues in two consecutive cycles
    wire issue = ir_loaded && hold == 3'd0;
    wire two_slots = ir_kind == KIND_MAC && b_both;
    wire last_slot = !two_slots || second;
    wire issue_end = issue && ir_kind == KIND_END;
    wire fetch = running && (!ir_loaded || (issue && last_slot && !issue_end));

    assign done = issue_end && axis == 2'd2;

    // the first product after a write-back starts a new sum
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc <= 9'd0;
            ir <= 27'd0;
            ir_loaded <= 1'b0;
            hold <= 3'd0;
            second <= 1'b0;
            fresh <= 1'b1;
            running <= 1'b0;
            axis <= 2'd0;
        end else if (start) begin
            pc <= rom_entry;
            ir_loaded <= 1'b0;
            hold <= 3'd0;
            second <= 1'b0;
            fresh <= 1'b1;
            running <= 1'b1;
            axis <= 2'd0;
        end else if (running) begin
            if (fetch) begin
                ir <= rom_word;
                pc <= pc + 9'd1;
                ir_loaded <= 1'b1;
            end
            if (issue) begin
                second <= !last_slot;
            end
            if (issue && ir_kind == KIND_MAC) begin
                fresh <= last_slot && field_mode != 5'd0;
            end
            if (issue && last_slot && !issue_end) begin
                hold <= ir_wait;
            end else if (hold != 3'd0) begin
                hold <= hold - 3'd1;
            end
            if (issue_end) begin
                ir_loaded <= 1'b0;
                pc <= rom_entry;
                fresh <= 1'b1;
                axis <= axis + 2'd1;
                running <= axis != 2'd2;
            end
        end
    end

    wire issue_mac = issue && ir_kind == KIND_MAC;
    wire issue_norm = issue && ir_kind == KIND_NORM;
    wire issue_exp2 = issue && ir_kind == KIND_EXP2;
    wire issue_load = issue && ir_kind == KIND_LOAD;
    wire issue_store = issue && ir_kind == KIND_STORE;
    wire issue_hold = issue && ir_kind == KIND_HOLD;
    wire high_slice = b_high_only || (b_both && second);

    // state read by the sources
    reg  [23:0] rf [0:REGISTERS-1];
    reg  [23:0] pred_hold [0:2];
    reg  [32:0] gate_hold [0:2];
    reg         load_1;
    reg         load_2;

    wire [22:0] mantissa0;
    wire [22:0] mantissa1;
    wire [21:0] seed;
    wire [23:0] log;
    wire [4:0]  exponent0;
    wire [4:0]  exponent1;
    wire [22:0] power;

    wire [23:0] q_low = {8'd0, cfg_trk[15:0]};
    wire [23:0] q_high = {8'd0, cfg_trk[31:16]};
    wire [23:0] r_four = {4'd0, cfg_trk[47:32], 4'd0};
    wire [23:0] p_switch = {9'd0, cfg_trk[62:48]};
    wire [23:0] k2_scaled = {1'b0, cfg_trk[78:64], 8'd0};
    wire [23:0] init_var = {4'd0, cfg_trk[95:80], 4'd0};
    wire [23:0] init_vvar = (cfg_trk[127:125] != 3'd0) ? 24'h7FFFFF : {1'b0, cfg_trk[124:112], 10'd0};
    wire [23:0] memory_top = {{8{memory_word[63]}}, memory_word[63:48]};
    wire [23:0] z_axis = (axis == 2'd0) ? meas[23:0] : (axis == 2'd1) ? meas[47:24] : meas[71:48];
    wire        table_set = field_a == SOURCE_A_NS1 || field_a == SOURCE_A_NL1 || field_b == SOURCE_B_NS1;

    // operand A
    reg  [23:0] value_a;

    always @(*) begin
        case (field_a)
            5'd0: value_a = rf[0];
            5'd1: value_a = rf[1];
            5'd2: value_a = rf[2];
            5'd3: value_a = rf[3];
            5'd4: value_a = rf[4];
            5'd5: value_a = rf[5];
            5'd6: value_a = rf[6];
            5'd7: value_a = rf[7];
            SOURCE_A_ML: value_a = memory_word[23:0];
            SOURCE_A_MH: value_a = memory_word[47:24];
            SOURCE_A_MT: value_a = memory_top;
            SOURCE_A_NM0: value_a = {1'b0, mantissa0};
            SOURCE_A_NM1: value_a = {1'b0, mantissa1};
            SOURCE_A_NS0: value_a = {2'b00, seed};
            SOURCE_A_NS1: value_a = {2'b00, seed};
            SOURCE_A_NL0: value_a = log;
            SOURCE_A_NL1: value_a = log;
            SOURCE_A_EX: value_a = {1'b0, power};
            SOURCE_A_Z: value_a = z_axis;
            SOURCE_A_QLO: value_a = q_low;
            SOURCE_A_QHI: value_a = q_high;
            SOURCE_A_RM: value_a = r_four;
            SOURCE_A_PSW: value_a = p_switch;
            SOURCE_A_IVAR: value_a = init_var;
            SOURCE_A_IVV: value_a = init_vvar;
            SOURCE_A_ONE: value_a = 24'd32768;
            default: value_a = 24'd0;
        endcase
    end

    // operand B
    reg  [23:0] value_b;

    always @(*) begin
        case (field_b)
            5'd0: value_b = rf[0];
            5'd1: value_b = rf[1];
            5'd2: value_b = rf[2];
            5'd3: value_b = rf[3];
            5'd4: value_b = rf[4];
            5'd5: value_b = rf[5];
            5'd6: value_b = rf[6];
            5'd7: value_b = rf[7];
            SOURCE_B_MT: value_b = memory_top;
            SOURCE_B_NS0: value_b = {2'b00, seed};
            SOURCE_B_NS1: value_b = {2'b00, seed};
            SOURCE_B_PSW: value_b = p_switch;
            SOURCE_B_K2S: value_b = k2_scaled;
            SOURCE_B_1: value_b = 24'd1;
            SOURCE_B_2: value_b = 24'd2;
            SOURCE_B_4: value_b = 24'd4;
            SOURCE_B_8: value_b = 24'd8;
            SOURCE_B_16: value_b = 24'd16;
            SOURCE_B_64: value_b = 24'd64;
            SOURCE_B_4096: value_b = 24'd4096;
            SOURCE_B_ONE: value_b = 24'd32768;
            SOURCE_B_47274: value_b = 24'd47274;
            SOURCE_B_2P17: value_b = 24'd131072;
            SOURCE_B_2P21: value_b = 24'd2097152;
            SOURCE_B_2P22: value_b = 24'd4194304;
            SOURCE_B_3P21: value_b = 24'd6291456;
            default: value_b = 24'd0;
        endcase
    end

    // operand stage: the multiplier takes B twelve bits at a time
    reg  [23:0] operand_a;
    reg  [12:0] operand_b;
    reg         mac_1;
    reg         clear_1;
    reg         negate_1;
    reg         high_1;
    reg         norm_1;
    reg         exp2_1;
    reg         set_1;

    always @(posedge clk) begin
        operand_a <= value_a;
        if (high_slice) begin
            operand_b <= {value_b[23], value_b[23:12]};
        end else begin
            operand_b <= {1'b0, value_b[11:0]};
        end
    end

    // write-back control: the shift is taken with the exponent of the issue cycle
    wire [4:0]  exponent = field_set ? exponent1 : exponent0;
    wire [5:0]  exponent_term = (field_var == VAR_FULL) ? {1'b0, exponent} : (field_var == VAR_HALF) ? {2'b00, exponent[4:1]} : 6'd0;
    wire [5:0]  amount = field_shift - exponent_term;
    wire        write = issue_mac && last_slot && field_mode != 5'd0;
    reg  [13:0] wb_1;
    reg  [13:0] wb_2;
    reg  [13:0] wb_3;
    reg  [7:0]  wb_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_1 <= 1'b0;
            clear_1 <= 1'b0;
            negate_1 <= 1'b0;
            high_1 <= 1'b0;
            norm_1 <= 1'b0;
            exp2_1 <= 1'b0;
            set_1 <= 1'b0;
            wb_1 <= 14'd0;
            wb_2 <= 14'd0;
            wb_3 <= 14'd0;
            wb_4 <= 8'd0;
        end else begin
            mac_1 <= issue_mac;
            clear_1 <= fresh && !second;
            negate_1 <= field_negate;
            high_1 <= high_slice;
            norm_1 <= issue_norm;
            exp2_1 <= issue_exp2;
            set_1 <= field_dest[0];
            wb_1 <= {write, field_dest, field_clamp, amount};
            wb_2 <= wb_1;
            wb_3 <= wb_2;
            wb_4 <= wb_3[13:6];
        end
    end

    // multiply-accumulate and special functions
    wire [49:0] acc;

    mac_engine u_mac (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (mac_1),
        .clear     (clear_1),
        .negate    (negate_1),
        .high      (high_1),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .acc       (acc)
    );

    trk_norm u_norm (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (norm_1),
        .set       (set_1),
        .value     (operand_a),
        .table_set (table_set),
        .mantissa0 (mantissa0),
        .mantissa1 (mantissa1),
        .shift0    (exponent0),
        .shift1    (exponent1),
        .seed      (seed),
        .log       (log)
    );

    trk_exp2 u_exp2 (
        .clk    (clk),
        .rst_n  (rst_n),
        .valid  (exp2_1),
        .value  (operand_a),
        .result (power)
    );

    // rounding shift: round_shift(acc, s) is ((acc << 1) >> s) + 1, halved
    wire [5:0]  wb3_amount = wb_3[5:0];
    wire signed [50:0] doubled = {acc, 1'b0};
    wire signed [50:0] shifted = doubled >>> wb3_amount;
    reg         wb3_fits;
    reg  [24:0] half_up;
    reg         fits;
    reg         sign;
    reg  [15:0] gate_high;
    reg         gate_over;
    integer     position;

    // the shifted value fits 25 bits when acc bits 49 down to 23 + s all equal the sign
    always @(*) begin
        wb3_fits = 1'b1;
        for (position = 23; position < 49; position = position + 1) begin
            if (acc[position] != acc[49] && position >= 23 + wb3_amount) begin
                wb3_fits = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        half_up <= shifted[24:0];
        fits <= wb3_fits;
        sign <= acc[49];
        gate_high <= acc[39:24];
        gate_over <= acc[48:40] != 9'd0;
    end

    // saturation and limits: a 25-bit half_up that fits gives the exact result, one that does not saturates
    wire        wb4_write = wb_4[7];
    wire [4:0]  wb4_dest = wb_4[6:2];
    wire [1:0]  wb4_clamp = wb_4[1:0];
    wire [25:0] rounded_sum = {half_up[24], half_up} + 26'd1;
    wire [24:0] rounded = rounded_sum[25:1];
    wire        negative = fits ? rounded[24] : sign;
    wire        big = !fits || rounded[24] != rounded[23];
    wire        under_prob = negative || (!big && rounded[22:0] < 23'd32);
    wire        over_prob = !negative && (big || rounded[22:0] > 23'd32736);
    reg  [23:0] result;

    always @(*) begin
        case (wb4_clamp)
            CLAMP_POS: result = negative ? 24'd0 : big ? 24'h7FFFFF : rounded[23:0];
            CLAMP_PROB: result = under_prob ? 24'd32 : over_prob ? 24'd32736 : rounded[23:0];
            default: result = big ? (negative ? 24'h800000 : 24'h7FFFFF) : rounded[23:0];
        endcase
    end

    wire [15:0] result_top = (!result[23] && result[22:15] != 8'd0) ? 16'h7FFF : (result[23] && result[22:15] != 8'hFF) ? 16'h8000 : result[15:0];
    wire [39:0] gate = sign ? 40'd0 : gate_over ? 40'hFFFFFFFFFF : {gate_high, half_up[24:1]};

    // destinations
    wire write_rf = wb4_write && wb4_dest < REGISTERS;
    wire write_low = wb4_write && wb4_dest == DEST_ML;
    wire write_high = wb4_write && wb4_dest == DEST_MH;
    wire write_top = wb4_write && wb4_dest == DEST_MT;
    wire write_gate = wb4_write && wb4_dest == DEST_MG;
    wire write_report = wb4_write && wb4_dest == DEST_RPT;

    always @(posedge clk) begin
        if (write_rf) begin
            rf[wb4_dest[2:0]] <= result;
        end
    end

    // memory register: loads, field writes and the sequencer's status word
    assign mem_req = issue_load || issue_store;
    assign mem_we = issue_store;
    assign mem_word = {axis, 2'b00} + {2'b00, axis} + {1'b0, field_dest[2:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_1 <= 1'b0;
            load_2 <= 1'b0;
        end else begin
            load_1 <= issue_load;
            load_2 <= load_1;
        end
    end

    always @(posedge clk) begin
        if (status_load) begin
            memory_word <= status_word;
        end else if (load_2) begin
            memory_word <= mem_rdata;
        end else begin
            if (write_low) begin
                memory_word[23:0] <= result;
            end
            if (write_high) begin
                memory_word[47:24] <= result;
            end
            if (write_top) begin
                memory_word[63:48] <= result_top;
            end
            if (write_gate) begin
                memory_word[63:24] <= gate;
            end
        end
    end

    // association request of each axis; the predictions also carry the report positions
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pred_hold[0] <= 24'd0;
            pred_hold[1] <= 24'd0;
            pred_hold[2] <= 24'd0;
            gate_hold[0] <= 33'd0;
            gate_hold[1] <= 33'd0;
            gate_hold[2] <= 33'd0;
        end else begin
            if (issue_hold && axis == 2'd0) begin
                pred_hold[0] <= memory_word[23:0];
                gate_hold[0] <= memory_word[63:31];
            end else if (write_report && axis == 2'd0) begin
                pred_hold[0] <= result;
            end
            if (issue_hold && axis == 2'd1) begin
                pred_hold[1] <= memory_word[23:0];
                gate_hold[1] <= memory_word[63:31];
            end else if (write_report && axis == 2'd1) begin
                pred_hold[1] <= result;
            end
            if (issue_hold && axis == 2'd2) begin
                pred_hold[2] <= memory_word[23:0];
                gate_hold[2] <= memory_word[63:31];
            end else if (write_report && axis == 2'd2) begin
                pred_hold[2] <= result;
            end
        end
    end

    assign assoc_pred = {pred_hold[2], pred_hold[1], pred_hold[0]};
    // a gate is K2 x 2^8 times a product, so its low byte is all ones when it saturates and zero otherwise
    assign assoc_gate = {gate_hold[2], {7{gate_hold[2][0]}}, gate_hold[1], {7{gate_hold[1][0]}}, gate_hold[0], {7{gate_hold[0][0]}}};

endmodule
