module doppler_rot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [95:0] hist_dout,
    input  wire        rot_valid,
    input  wire [1:0]  rot_bin,
    input  wire [7:0]  rot_k,
    input  wire [15:0] cfg_doppler_step,
    output reg  [95:0] rot_word
);

    reg  [15:0] phase;
    reg  [15:0] step;
    wire [15:0] phase_now;
    wire        chip_zero;
    wire [11:0] cos_value;
    wire [11:0] sin_value;
    reg  [95:0] capture;
    reg  [11:0] cos_capture;
    reg  [11:0] sin_capture;
    reg         bypass;
    reg  [23:0] prod_ic [0:3];
    reg  [23:0] prod_qs [0:3];
    reg  [23:0] prod_qc [0:3];
    reg  [23:0] prod_is [0:3];
    reg  signed [11:0] part_i;
    reg  signed [11:0] part_q;
    reg  signed [23:0] mult_ic [0:3];
    reg  signed [23:0] mult_qc [0:3];
    reg  signed [23:0] mult_qs [0:3];
    reg  signed [23:0] mult_is [0:3];
    reg  [24:0] sum_i [0:3];
    reg  [24:0] sum_q [0:3];
    integer     c;

    // phase of this chip, (b - 1) d k mod 65536
    assign chip_zero = rot_k == 8'd0;
    assign phase_now = chip_zero ? 16'd0 : phase + step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 16'd0;
            step <= 16'd0;
        end else if (rot_valid) begin
            phase <= phase_now;
            if (chip_zero) begin
                case (rot_bin)
                    2'd0: step <= 16'd0 - cfg_doppler_step;
                    2'd2: step <= cfg_doppler_step;
                    default: step <= 16'd0;
                endcase
            end
        end
    end

    doppler_table u_table (
        .angle(phase_now[15:8]),
        .cos_value(cos_value),
        .sin_value(sin_value)
    );

    // capture stage
    always @(posedge clk) begin
        capture <= hist_dout;
        cos_capture <= cos_value;
        sin_capture <= sin_value;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass <= 1'b0;
        end else begin
            bypass <= rot_bin == 2'd1;
        end
    end

    // products
    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            part_i = capture[24*c +: 12];
            part_q = capture[24*c+12 +: 12];
            mult_ic[c] = part_i * $signed(cos_capture);
            mult_qc[c] = part_q * $signed(cos_capture);
            mult_qs[c] = part_q * $signed(sin_capture);
            mult_is[c] = part_i * $signed(sin_capture);
        end
    end

    // bin 1 loads the word scaled by 2048 so that it passes unchanged
    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            prod_ic[c] <= bypass ? {capture[24*c+11], capture[24*c +: 12], 11'd0} : mult_ic[c];
            prod_qc[c] <= bypass ? {capture[24*c+23], capture[24*c+12 +: 12], 11'd0} : mult_qc[c];
            prod_qs[c] <= bypass ? 24'd0 : mult_qs[c];
            prod_is[c] <= bypass ? 24'd0 : mult_is[c];
        end
    end

    // sums, rounding and saturation
    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            sum_i[c] = {prod_ic[c][23], prod_ic[c]} + {prod_qs[c][23], prod_qs[c]} + 25'd1024;
            sum_q[c] = {prod_qc[c][23], prod_qc[c]} - {prod_is[c][23], prod_is[c]} + 25'd1024;
        end
    end

    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            rot_word[24*c +: 12] <= saturate(sum_i[c][24:11]);
            rot_word[24*c+12 +: 12] <= saturate(sum_q[c][24:11]);
        end
    end

    function [11:0] saturate(input [13:0] value);
        begin
            if (!value[13] && value[12:11] != 2'b00)
                saturate = 12'h7ff;
            else if (value[13] && value[12:11] != 2'b11)
                saturate = 12'h800;
            else
                saturate = value[11:0];
        end
    endfunction

endmodule
