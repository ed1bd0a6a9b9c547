module trk_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [1:0]   program_select,
    output wire         done,
    input  wire [127:0] cfg_trk,
    input  wire [71:0]  meas,
    output wire         mem_req,
    output wire         mem_we,
    output wire [3:0]   mem_word,
    output reg  [63:0]  mem_wdata,
    input  wire [63:0]  mem_rdata,
    input  wire         assoc_clear,
    output wire [71:0]  assoc_pred,
    output wire [119:0] assoc_gate,
    output wire [71:0]  report_pos
);

    localparam [2:0] CLASS_MAC = 3'd0;
    localparam [2:0] CLASS_NORM = 3'd1;
    localparam [2:0] CLASS_EXP2 = 3'd2;
    localparam [2:0] CLASS_LOAD = 3'd3;
    localparam [2:0] CLASS_STORE = 3'd4;
    localparam [2:0] CLASS_END = 3'd5;

    localparam [1:0] DEST_RF = 2'd0;
    localparam [1:0] DEST_STT = 2'd1;
    localparam [1:0] DEST_GATE = 2'd2;
    localparam [1:0] DEST_RPT = 2'd3;

    localparam [1:0] STORE_PAIR = 2'd0;
    localparam [1:0] STORE_PAIR_ZERO = 2'd1;
    localparam [1:0] STORE_GATE = 2'd2;

    // instruction fetch and issue
    reg  [7:0]  pc;
    reg  [39:0] ir;
    reg         ir_loaded;
    reg  [2:0]  hold;
    reg         running;
    reg  [1:0]  axis;
    wire [39:0] rom_word;
    wire [7:0]  rom_entry;

    trk_program u_program (
        .addr           (pc),
        .program_select (program_select),
        .word           (rom_word),
        .entry          (rom_entry)
    );

    wire       issue = ir_loaded && (hold == 3'd0);
    wire [2:0] ir_class = ir[39:37];
    wire       issue_end = issue && (ir_class == CLASS_END);
    wire       last_axis = (axis == 2'd2);
    wire       fetch = running && (!ir_loaded || (issue && !issue_end));

    assign done = issue_end && last_axis;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc <= 8'd0;
            ir <= 40'd0;
            ir_loaded <= 1'b0;
            hold <= 3'd0;
            running <= 1'b0;
            axis <= 2'd0;
        end else if (start) begin
            pc <= rom_entry;
            ir_loaded <= 1'b0;
            hold <= 3'd0;
            running <= 1'b1;
            axis <= 2'd0;
        end else if (running) begin
            if (fetch) begin
                ir <= rom_word;
                pc <= pc + 8'd1;
                ir_loaded <= 1'b1;
            end
            if (issue && !issue_end) begin
                hold <= ir[36:34];
            end else if (hold != 3'd0) begin
                hold <= hold - 3'd1;
            end
            if (issue_end) begin
                ir_loaded <= 1'b0;
                pc <= rom_entry;
                axis <= axis + 2'd1;
                running <= !last_axis;
            end
        end
    end

    // instruction fields
    wire [5:0] field_a = ir[33:28];
    wire [5:0] field_b = ir[27:22];
    wire       field_clear = ir[21];
    wire       field_negate = ir[20];
    wire       field_write = ir[19];
    wire [4:0] field_dest = ir[18:14];
    wire [1:0] field_kind = ir[13:12];
    wire [5:0] field_shift = ir[11:6];
    wire [1:0] field_var = ir[5:4];
    wire       field_set = ir[3];
    wire [1:0] field_clamp = ir[2:1];

    wire issue_mac = issue && (ir_class == CLASS_MAC);
    wire issue_norm = issue && (ir_class == CLASS_NORM);
    wire issue_exp2 = issue && (ir_class == CLASS_EXP2);
    wire issue_load = issue && (ir_class == CLASS_LOAD);
    wire issue_store = issue && (ir_class == CLASS_STORE);

    // register file and special sources
    reg  [23:0] rf [0:23];
    reg  [63:0] mdr;
    reg  [15:0] stt;
    reg  [39:0] gate;
    reg  [23:0] report [0:2];
    reg  [23:0] pred_hold [0:2];
    reg  [39:0] gate_hold [0:2];
    reg         load_1;
    reg         load_2;

    wire [22:0] nm0;
    wire [21:0] ns0;
    wire [23:0] nl0;
    wire [4:0]  exponent0;
    wire [22:0] nm1;
    wire [21:0] ns1;
    wire [23:0] nl1;
    wire [4:0]  exponent1;
    wire [22:0] ex;

    wire [23:0] meas_axis = (axis == 2'd0) ? meas[23:0] : (axis == 2'd1) ? meas[47:24] : meas[71:48];
    wire [23:0] init_vvar = (cfg_trk[127:125] != 3'd0) ? 24'h7FFFFF : {1'b0, cfg_trk[124:112], 10'd0};

    // operand A sources
    reg  [23:0] special_a;

    always @(*) begin
        case (field_a[4:0])
            5'd0: special_a = mdr[23:0];
            5'd1: special_a = mdr[47:24];
            5'd2: special_a = {{8{mdr[63]}}, mdr[63:48]};
            5'd3: special_a = {1'b0, nm0};
            5'd4: special_a = {2'b00, ns0};
            5'd5: special_a = nl0;
            5'd6: special_a = {1'b0, nm1};
            5'd7: special_a = {2'b00, ns1};
            5'd8: special_a = nl1;
            5'd10: special_a = meas_axis;
            5'd11: special_a = {8'd0, cfg_trk[15:0]};
            5'd12: special_a = {8'd0, cfg_trk[31:16]};
            5'd13: special_a = {4'd0, cfg_trk[47:32], 4'd0};
            5'd14: special_a = {9'd0, cfg_trk[62:48]};
            5'd16: special_a = {4'd0, cfg_trk[95:80], 4'd0};
            5'd17: special_a = init_vvar;
            5'd26: special_a = 24'd32768;
            default: special_a = 24'd0;
        endcase
    end

    // operand B sources
    reg  [23:0] special_b;

    always @(*) begin
        case (field_b[4:0])
            5'd4: special_b = {2'b00, ns0};
            5'd7: special_b = {2'b00, ns1};
            5'd9: special_b = {1'b0, ex};
            5'd15: special_b = {1'b0, cfg_trk[78:64], 8'd0};
            5'd19: special_b = 24'd1;
            5'd20: special_b = 24'd2;
            5'd21: special_b = 24'd4;
            5'd22: special_b = 24'd8;
            5'd23: special_b = 24'd16;
            5'd24: special_b = 24'd64;
            5'd25: special_b = 24'd4096;
            5'd26: special_b = 24'd32768;
            5'd27: special_b = 24'd131072;
            5'd28: special_b = 24'd2097152;
            5'd29: special_b = 24'd4194304;
            5'd30: special_b = 24'd6291456;
            5'd31: special_b = 24'd47274;
            default: special_b = 24'd0;
        endcase
    end

    wire [23:0] value_a = field_a[5] ? special_a : rf[field_a[4:0]];
    wire [23:0] value_b = field_b[5] ? special_b : rf[field_b[4:0]];

    // memory access of load and store
    assign mem_req = issue_load || issue_store;
    assign mem_we = issue_store;
    assign mem_word = {axis, 2'b00} + {1'b0, axis} + {1'b0, field_dest[2:0]};

    always @(*) begin
        case (field_kind)
            STORE_PAIR: mem_wdata = {stt, value_b, value_a};
            STORE_PAIR_ZERO: mem_wdata = {16'd0, value_b, value_a};
            default: mem_wdata = {gate, value_a};
        endcase
    end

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
        if (load_2) begin
            mdr <= mem_rdata;
        end
    end

    // association request values, written by the predict program's last store
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pred_hold[0] <= 24'd0;
            pred_hold[1] <= 24'd0;
            pred_hold[2] <= 24'd0;
            gate_hold[0] <= 40'd0;
            gate_hold[1] <= 40'd0;
            gate_hold[2] <= 40'd0;
        end else if (assoc_clear) begin
            pred_hold[0] <= 24'd0;
            pred_hold[1] <= 24'd0;
            pred_hold[2] <= 24'd0;
            gate_hold[0] <= 40'd0;
            gate_hold[1] <= 40'd0;
            gate_hold[2] <= 40'd0;
        end else if (issue_store && field_kind == STORE_GATE) begin
            pred_hold[axis] <= value_a;
            gate_hold[axis] <= gate;
        end
    end

    assign assoc_pred = {pred_hold[2], pred_hold[1], pred_hold[0]};
    assign assoc_gate = {gate_hold[2], gate_hold[1], gate_hold[0]};
    assign report_pos = {report[2], report[1], report[0]};

    // operand stage
    reg  [23:0] operand_a;
    reg  [23:0] operand_b;
    reg         stage1_mac;
    reg         stage1_clear;
    reg         stage1_negate;
    reg         stage1_norm;
    reg         stage1_exp2;
    reg         stage1_set;
    reg  [18:0] stage1_wb;
    reg  [18:0] stage2_wb;
    reg  [18:0] stage3_wb;
    reg  [18:0] stage4_wb;
    reg  [18:0] stage5_wb;

    always @(posedge clk) begin
        operand_a <= value_a;
        operand_b <= value_b;
    end

    // write-back control: write, dest, kind, shift, var, set, clamp
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_mac <= 1'b0;
            stage1_clear <= 1'b0;
            stage1_negate <= 1'b0;
            stage1_norm <= 1'b0;
            stage1_exp2 <= 1'b0;
            stage1_set <= 1'b0;
            stage1_wb <= 19'd0;
            stage2_wb <= 19'd0;
            stage3_wb <= 19'd0;
            stage4_wb <= 19'd0;
            stage5_wb <= 19'd0;
        end else begin
            stage1_mac <= issue_mac;
            stage1_clear <= field_clear;
            stage1_negate <= field_negate;
            stage1_norm <= issue_norm;
            stage1_exp2 <= issue_exp2;
            stage1_set <= field_set;
            stage1_wb <= {issue_mac && field_write, field_dest, field_kind, field_shift, field_var, field_set, field_clamp};
            stage2_wb <= stage1_wb;
            stage3_wb <= stage2_wb;
            stage4_wb <= stage3_wb;
            stage5_wb <= stage4_wb;
        end
    end

    // multiply-accumulate
    wire [51:0] acc;

    mac_engine u_mac (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (stage1_mac),
        .clear     (stage1_clear),
        .negate    (stage1_negate),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .acc       (acc)
    );

    // special functions
    trk_norm u_norm (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (stage1_norm),
        .set       (stage1_set),
        .value     (operand_a),
        .mantissa0 (nm0),
        .seed0     (ns0),
        .log0      (nl0),
        .shift0    (exponent0),
        .mantissa1 (nm1),
        .seed1     (ns1),
        .log1      (nl1),
        .shift1    (exponent1)
    );

    trk_exp2 u_exp2 (
        .clk    (clk),
        .valid  (stage1_exp2),
        .value  (operand_a),
        .result (ex)
    );

    // write-back shift and rounding
    wire [5:0] wb4_shift = stage4_wb[10:5];
    wire [1:0] wb4_var = stage4_wb[4:3];
    wire       wb4_set = stage4_wb[2];
    wire [4:0] wb4_exponent = wb4_set ? exponent1 : exponent0;
    wire [5:0] wb4_term = (wb4_var == 2'd1) ? {1'b0, wb4_exponent} : (wb4_var == 2'd2) ? {2'b00, wb4_exponent[4:1]} : 6'd0;
    wire [5:0] wb4_amount = wb4_shift - wb4_term;
    wire [52:0] wb4_half = (wb4_amount == 6'd0) ? 53'd0 : (53'd1 << (wb4_amount - 6'd1));
    wire signed [52:0] wb4_sum = {acc[51], acc} + wb4_half;
    wire signed [52:0] wb4_shifted = wb4_sum >>> wb4_amount;
    reg  signed [52:0] wb5_value;

    always @(posedge clk) begin
        wb5_value <= wb4_shifted;
    end

    // saturation and write
    wire       wb5_write = stage5_wb[18];
    wire [4:0] wb5_dest = stage5_wb[17:13];
    wire [1:0] wb5_kind = stage5_wb[12:11];
    wire [1:0] wb5_clamp = stage5_wb[1:0];
    wire       wb5_negative = wb5_value[52];
    wire       wb5_over24 = !wb5_negative && (wb5_value[51:23] != 29'd0);
    wire       wb5_under24 = wb5_negative && (wb5_value[51:23] != {29{1'b1}});
    wire       wb5_over40 = !wb5_negative && (wb5_value[51:40] != 12'd0);
    wire       wb5_over_prob = !wb5_negative && (wb5_over24 || wb5_value[22:0] > 23'd32736);
    wire       wb5_under_prob = wb5_negative || (!wb5_over24 && wb5_value[22:0] < 23'd32);
    reg  [23:0] wb5_result;
    reg  [39:0] wb5_gate;
    wire [15:0] wb5_stt = (!wb5_result[23] && wb5_result[22:15] != 8'd0) ? 16'h7FFF : (wb5_result[23] && wb5_result[22:15] != 8'hFF) ? 16'h8000 : wb5_result[15:0];

    always @(*) begin
        case (wb5_clamp)
            2'd1: wb5_result = wb5_negative ? 24'd0 : wb5_over24 ? 24'h7FFFFF : wb5_value[23:0];
            2'd2: wb5_result = wb5_under_prob ? 24'd32 : wb5_over_prob ? 24'd32736 : wb5_value[23:0];
            default: wb5_result = wb5_over24 ? 24'h7FFFFF : wb5_under24 ? 24'h800000 : wb5_value[23:0];
        endcase
        wb5_gate = wb5_negative ? 40'd0 : wb5_over40 ? 40'hFFFFFFFFFF : wb5_value[39:0];
    end

    always @(posedge clk) begin
        if (wb5_write && wb5_kind == DEST_RF) begin
            rf[wb5_dest] <= wb5_result;
        end
        if (wb5_write && wb5_kind == DEST_STT) begin
            stt <= wb5_stt;
        end
        if (wb5_write && wb5_kind == DEST_GATE) begin
            gate <= wb5_gate;
        end
        if (wb5_write && wb5_kind == DEST_RPT) begin
            report[axis] <= wb5_result;
        end
    end

endmodule
