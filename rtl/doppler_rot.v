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

    // digits of C = 2048 and of -2048, which make bin 1 pass the word unchanged
    localparam [17:0] BYPASS_COS = 18'b100_000_000_000_000_000;
    localparam [19:0] BYPASS_CROSS = 20'b00_101_000_000_000_000_000;

    reg  [15:0] phase;
    reg  [15:0] step;
    wire [15:0] phase_now;
    wire        chip_zero;
    wire [1:0]  quadrant;
    wire [10:0] cos_fine;
    wire [10:0] sin_fine;
    wire [10:0] cos_magnitude;
    wire        cos_negative;
    wire [11:0] plus_value;
    wire [12:0] minus_value;
    wire [12:0] cross_q_magnitude;
    wire [12:0] cross_i_magnitude;
    wire        cross_q_negative;
    wire        cross_i_negative;
    wire [17:0] cos_table_digits;
    wire [19:0] cross_q_table_digits;
    wire [19:0] cross_i_table_digits;
    wire        bypass;
    reg  [95:0] capture;
    reg  [17:0] cos_digits;
    reg  [19:0] cross_q_digits;
    reg  [19:0] cross_i_digits;
    reg  [12:0] i_plus_q [0:3];
    reg  [23:0] shared_term [0:3];
    reg  [23:0] total_i [0:3];
    reg  [23:0] total_q [0:3];
    reg  [12:0] sum_i [0:3];
    reg  [12:0] sum_q [0:3];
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

    // quarter-wave table and quadrant folding
    assign quadrant = phase_now[15:14];

    doppler_table u_table (
        .angle(phase_now[13:8]),
        .cos_value(cos_fine),
        .sin_value(sin_fine)
    );

    assign cos_magnitude = quadrant[0] ? sin_fine : cos_fine;
    assign cos_negative = quadrant[0] ^ quadrant[1];

    // S - C and -(S + C), from c + s and s - c of the fine angle
    assign plus_value = {1'b0, cos_fine} + {1'b0, sin_fine};
    assign minus_value = {2'b00, sin_fine} - {2'b00, cos_fine};
    assign cross_q_magnitude = quadrant[0] ? {1'b0, plus_value} : minus_value;
    assign cross_i_magnitude = quadrant[0] ? minus_value : {1'b0, plus_value};
    assign cross_q_negative = quadrant[1];
    assign cross_i_negative = ~cos_negative;

    assign cos_table_digits = cos_digits_of(cos_magnitude, cos_negative);
    assign cross_q_table_digits = cross_digits_of(cross_q_magnitude, cross_q_negative);
    assign cross_i_table_digits = cross_digits_of(cross_i_magnitude, cross_i_negative);
    assign bypass = rot_bin == 2'd1;

    // capture stage
    always @(posedge clk) begin
        capture <= hist_dout;
        cos_digits <= bypass ? BYPASS_COS : cos_table_digits;
        cross_q_digits <= bypass ? BYPASS_CROSS : cross_q_table_digits;
        cross_i_digits <= bypass ? BYPASS_CROSS : cross_i_table_digits;
    end

    // I C + Q S = (I + Q) C + Q (S - C) and Q C - I S = (I + Q) C - I (S + C)
    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            i_plus_q[c] = {capture[24*c+11], capture[24*c +: 12]} + {capture[24*c+23], capture[24*c+12 +: 12]};
            shared_term[c] = booth_product({i_plus_q[c][12], i_plus_q[c]}, {3'b000, cos_digits}) + 24'd1024;
            total_i[c] = shared_term[c] + booth_product({{2{capture[24*c+23]}}, capture[24*c+12 +: 12]}, {1'b0, cross_q_digits});
            total_q[c] = shared_term[c] + booth_product({{2{capture[24*c+11]}}, capture[24*c +: 12]}, {1'b0, cross_i_digits});
        end
    end

    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            sum_i[c] <= total_i[c][23:11];
            sum_q[c] <= total_q[c][23:11];
        end
    end

    // saturation
    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            rot_word[24*c +: 12] <= saturate(sum_i[c]);
            rot_word[24*c+12 +: 12] <= saturate(sum_q[c]);
        end
    end

    // radix-4 digit {two, one, negative} of three bits; a negative coefficient flips the sign of each digit
    function [2:0] booth_digit(input [2:0] bits, input negative);
        begin
            booth_digit[2] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            booth_digit[1] = bits[1] ^ bits[0];
            booth_digit[0] = bits[2] ^ negative;
        end
    endfunction

    function [17:0] cos_digits_of(input [10:0] magnitude, input negative);
        reg [12:0] bits;
        integer d;
        begin
            bits = {1'b0, magnitude, 1'b0};
            for (d = 0; d < 6; d = d + 1)
                cos_digits_of[3*d +: 3] = booth_digit(bits[2*d +: 3], negative);
        end
    endfunction

    // the top digit of a 13-bit value is never two
    function [19:0] cross_digits_of(input [12:0] value, input negative);
        reg [14:0] bits;
        integer d;
        begin
            bits = {value[12], value, 1'b0};
            for (d = 0; d < 6; d = d + 1)
                cross_digits_of[3*d +: 3] = booth_digit(bits[2*d +: 3], negative);
            cross_digits_of[19] = bits[13] ^ bits[12];
            cross_digits_of[18] = bits[14] ^ negative;
        end
    endfunction

    // value times the digits, modulo 2^24
    function [23:0] booth_product(input [13:0] value, input [20:0] digits);
        reg [14:0] multiple;
        reg [14:0] signed_multiple;
        integer d;
        begin
            booth_product = 24'd0;
            for (d = 0; d < 7; d = d + 1) begin
                multiple = ({15{digits[3*d+1]}} & {value[13], value}) | ({15{digits[3*d+2]}} & {value, 1'b0});
                signed_multiple = multiple ^ {15{digits[3*d]}};
                booth_product = booth_product + ({{9{signed_multiple[14]}}, signed_multiple} << (2*d));
                booth_product = booth_product + ({23'd0, digits[3*d]} << (2*d));
            end
        end
    endfunction

    function [11:0] saturate(input [12:0] value);
        begin
            if (value[12] == value[11])
                saturate = value[11:0];
            else if (value[12])
                saturate = 12'h800;
            else
                saturate = 12'h7ff;
        end
    endfunction

endmodule
