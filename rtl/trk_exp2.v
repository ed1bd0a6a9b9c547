module trk_exp2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire [23:0] value,
    output wire [22:0] result
);

    // 2^-(x + 11) with x in F16, the sum clamped to 0 .. 22
    wire signed [24:0] extended = {value[23], value};
    wire signed [24:0] biased = extended + 25'sd720896;
    reg  [20:0] clamped;
    reg  [5:0]  fraction;
    reg  [4:0]  whole;
    reg  [22:0] power;

    always @(*) begin
        if (biased < 25'sd0) begin
            clamped = 21'd0;
        end else if (biased > 25'sd1441792) begin
            clamped = 21'd1441792;
        end else begin
            clamped = biased[20:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= 6'd0;
            whole <= 5'd0;
        end else if (valid) begin
            fraction <= clamped[15:10];
            whole <= clamped[20:16];
        end
    end

    always @(*) begin
        case (fraction)
            6'd0: power = 23'd8343305;
            6'd1: power = 23'd8253431;
            6'd2: power = 23'd8164525;
            6'd3: power = 23'd8076577;
            6'd4: power = 23'd7989576;
            6'd5: power = 23'd7903512;
            6'd6: power = 23'd7818376;
            6'd7: power = 23'd7734156;
            6'd8: power = 23'd7650844;
            6'd9: power = 23'd7568429;
            6'd10: power = 23'd7486902;
            6'd11: power = 23'd7406253;
            6'd12: power = 23'd7326473;
            6'd13: power = 23'd7247553;
            6'd14: power = 23'd7169482;
            6'd15: power = 23'd7092253;
            6'd16: power = 23'd7015855;
            6'd17: power = 23'd6940280;
            6'd18: power = 23'd6865520;
            6'd19: power = 23'd6791564;
            6'd20: power = 23'd6718406;
            6'd21: power = 23'd6646035;
            6'd22: power = 23'd6574444;
            6'd23: power = 23'd6503624;
            6'd24: power = 23'd6433567;
            6'd25: power = 23'd6364265;
            6'd26: power = 23'd6295709;
            6'd27: power = 23'd6227892;
            6'd28: power = 23'd6160805;
            6'd29: power = 23'd6094441;
            6'd30: power = 23'd6028792;
            6'd31: power = 23'd5963850;
            6'd32: power = 23'd5899607;
            6'd33: power = 23'd5836057;
            6'd34: power = 23'd5773191;
            6'd35: power = 23'd5711002;
            6'd36: power = 23'd5649483;
            6'd37: power = 23'd5588627;
            6'd38: power = 23'd5528427;
            6'd39: power = 23'd5468874;
            6'd40: power = 23'd5409964;
            6'd41: power = 23'd5351688;
            6'd42: power = 23'd5294039;
            6'd43: power = 23'd5237012;
            6'd44: power = 23'd5180599;
            6'd45: power = 23'd5124794;
            6'd46: power = 23'd5069589;
            6'd47: power = 23'd5014980;
            6'd48: power = 23'd4960959;
            6'd49: power = 23'd4907519;
            6'd50: power = 23'd4854656;
            6'd51: power = 23'd4802361;
            6'd52: power = 23'd4750630;
            6'd53: power = 23'd4699457;
            6'd54: power = 23'd4648834;
            6'd55: power = 23'd4598757;
            6'd56: power = 23'd4549219;
            6'd57: power = 23'd4500215;
            6'd58: power = 23'd4451739;
            6'd59: power = 23'd4403785;
            6'd60: power = 23'd4356347;
            6'd61: power = 23'd4309421;
            6'd62: power = 23'd4263000;
            6'd63: power = 23'd4217079;
            default: power = 23'd0;
        endcase
    end

    assign result = power >> whole;

endmodule
