module trk_norm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        set,
    input  wire [23:0] value,
    input  wire        table_set,
    output reg  [22:0] mantissa0,
    output reg  [22:0] mantissa1,
    output reg  [4:0]  shift0,
    output reg  [4:0]  shift1,
    output reg  [21:0] seed,
    output wire [23:0] log
);

    reg  [23:0] operand;
    reg  [4:0]  shift;
    reg  [23:0] scaled;
    reg  [5:0]  index0;
    reg  [5:0]  index1;
    reg  signed [18:0] log_value;
    integer     pair;

    // even shift that puts the leading one in bit 22 or 23
    always @(*) begin
        operand = (value[23] || value == 24'd0) ? 24'd1 : value;
        shift = 5'd22;
        for (pair = 10; pair >= 0; pair = pair - 1) begin
            if (operand[23 - 2 * pair] || operand[22 - 2 * pair]) begin
                shift = pair[4:0] << 1;
            end
        end
        scaled = operand << shift;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift0 <= 5'd0;
            shift1 <= 5'd0;
            index0 <= 6'd32;
            index1 <= 6'd32;
        end else if (valid && !set) begin
            shift0 <= shift;
            index0 <= scaled[23:18];
        end else if (valid && set) begin
            shift1 <= shift;
            index1 <= scaled[23:18];
        end
    end

    always @(posedge clk) begin
        if (valid && !set) begin
            mantissa0 <= scaled[23:1];
        end
        if (valid && set) begin
            mantissa1 <= scaled[23:1];
        end
    end

    // tables on the top six bits of the normalised value, read by the instruction that issues
    wire [5:0] index = table_set ? index1 : index0;
    wire [4:0] table_shift = table_set ? shift1 : shift0;

    always @(*) begin
        case (index)
            6'd16: seed = 22'd4130265;
            6'd17: seed = 22'd4010522;
            6'd18: seed = 22'd3900623;
            6'd19: seed = 22'd3799291;
            6'd20: seed = 22'd3705467;
            6'd21: seed = 22'd3618267;
            6'd22: seed = 22'd3536948;
            6'd23: seed = 22'd3460875;
            6'd24: seed = 22'd3389509;
            6'd25: seed = 22'd3322384;
            6'd26: seed = 22'd3259095;
            6'd27: seed = 22'd3199290;
            6'd28: seed = 22'd3142660;
            6'd29: seed = 22'd3088936;
            6'd30: seed = 22'd3037876;
            6'd31: seed = 22'd2989266;
            6'd32: seed = 22'd2942918;
            6'd33: seed = 22'd2898661;
            6'd34: seed = 22'd2856343;
            6'd35: seed = 22'd2815825;
            6'd36: seed = 22'd2776985;
            6'd37: seed = 22'd2739708;
            6'd38: seed = 22'd2703893;
            6'd39: seed = 22'd2669447;
            6'd40: seed = 22'd2636285;
            6'd41: seed = 22'd2604329;
            6'd42: seed = 22'd2573507;
            6'd43: seed = 22'd2543755;
            6'd44: seed = 22'd2515011;
            6'd45: seed = 22'd2487220;
            6'd46: seed = 22'd2460330;
            6'd47: seed = 22'd2434294;
            6'd48: seed = 22'd2409068;
            6'd49: seed = 22'd2384610;
            6'd50: seed = 22'd2360882;
            6'd51: seed = 22'd2337848;
            6'd52: seed = 22'd2315476;
            6'd53: seed = 22'd2293734;
            6'd54: seed = 22'd2272593;
            6'd55: seed = 22'd2252026;
            6'd56: seed = 22'd2232008;
            6'd57: seed = 22'd2212514;
            6'd58: seed = 22'd2193522;
            6'd59: seed = 22'd2175011;
            6'd60: seed = 22'd2156961;
            6'd61: seed = 22'd2139352;
            6'd62: seed = 22'd2122169;
            6'd63: seed = 22'd2105392;
            default: seed = 22'd0;
        endcase
        case (index)
            6'd16: log_value = -19'sd256325;
            6'd17: log_value = -19'sd245199;
            6'd18: log_value = -19'sd234691;
            6'd19: log_value = -19'sd224736;
            6'd20: log_value = -19'sd215279;
            6'd21: log_value = -19'sd206273;
            6'd22: log_value = -19'sd197676;
            6'd23: log_value = -19'sd189453;
            6'd24: log_value = -19'sd181573;
            6'd25: log_value = -19'sd174008;
            6'd26: log_value = -19'sd166734;
            6'd27: log_value = -19'sd159730;
            6'd28: log_value = -19'sd152975;
            6'd29: log_value = -19'sd146454;
            6'd30: log_value = -19'sd140150;
            6'd31: log_value = -19'sd134050;
            6'd32: log_value = -19'sd128140;
            6'd33: log_value = -19'sd122410;
            6'd34: log_value = -19'sd116847;
            6'd35: log_value = -19'sd111444;
            6'd36: log_value = -19'sd106191;
            6'd37: log_value = -19'sd101080;
            6'd38: log_value = -19'sd96104;
            6'd39: log_value = -19'sd91255;
            6'd40: log_value = -19'sd86527;
            6'd41: log_value = -19'sd81915;
            6'd42: log_value = -19'sd77412;
            6'd43: log_value = -19'sd73015;
            6'd44: log_value = -19'sd68717;
            6'd45: log_value = -19'sd64514;
            6'd46: log_value = -19'sd60403;
            6'd47: log_value = -19'sd56380;
            6'd48: log_value = -19'sd52440;
            6'd49: log_value = -19'sd48581;
            6'd50: log_value = -19'sd44799;
            6'd51: log_value = -19'sd41091;
            6'd52: log_value = -19'sd37454;
            6'd53: log_value = -19'sd33886;
            6'd54: log_value = -19'sd30385;
            6'd55: log_value = -19'sd26946;
            6'd56: log_value = -19'sd23570;
            6'd57: log_value = -19'sd20252;
            6'd58: log_value = -19'sd16992;
            6'd59: log_value = -19'sd13786;
            6'd60: log_value = -19'sd10635;
            6'd61: log_value = -19'sd7535;
            6'd62: log_value = -19'sd4485;
            6'd63: log_value = -19'sd1483;
            default: log_value = 19'sd0;
        endcase
    end

    assign log = {2'b00, 5'd24 - table_shift, 17'd0} + {{5{log_value[18]}}, log_value};

endmodule
