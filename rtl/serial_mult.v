module serial_mult (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               load,
    input  wire signed [20:0] multiplicand,
    input  wire signed [20:0] multiplier,
    output wire signed [41:0] product
);

    reg                busy;
    reg  signed [23:0] high;
    reg         [21:0] low;
    reg                low_last;
    reg  signed [20:0] operand;
    reg         [3:0]  count;
    reg  signed [23:0] addend;
    wire signed [23:0] sum;
    wire signed [23:0] single;
    wire signed [23:0] double;

    assign single = {{3{operand[20]}}, operand};
    assign double = {{2{operand[20]}}, operand, 1'b0};
    assign sum = high + addend;
    assign product = {high[19:0], low};

    // radix-4 Booth digit from two multiplier bits and the one below them
    always @(*) begin
        case ({low[1:0], low_last})
            3'b001: addend = single;
            3'b010: addend = single;
            3'b011: addend = double;
            3'b100: addend = -double;
            3'b101: addend = -single;
            3'b110: addend = -single;
            default: addend = 24'sd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            count <= 4'd0;
        end else if (load) begin
            busy <= 1'b1;
            count <= 4'd0;
        end else if (busy) begin
            busy <= count != 4'd10;
            count <= count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            high <= 24'sd0;
            low <= {multiplier[20], multiplier};
            low_last <= 1'b0;
            operand <= multiplicand;
        end else if (busy) begin
            high <= {{2{sum[23]}}, sum[23:2]};
            low <= {sum[1:0], low[21:2]};
            low_last <= low[1];
        end
    end

endmodule
