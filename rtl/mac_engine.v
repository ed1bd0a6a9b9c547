module mac_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        clear,
    input  wire        negate,
    input  wire [23:0] operand_a,
    input  wire [23:0] operand_b,
    output reg  [51:0] acc
);

    wire signed [23:0] a_signed = operand_a;
    wire signed [12:0] b_low = {1'b0, operand_b[11:0]};
    wire signed [11:0] b_high = operand_b[23:12];

    reg  signed [36:0] part_low;
    reg  signed [35:0] part_high;
    reg  signed [47:0] product;
    reg                valid_1;
    reg                valid_2;
    reg                clear_1;
    reg                clear_2;
    reg                negate_1;
    reg                negate_2;

    wire signed [47:0] low_wide = {{11{part_low[36]}}, part_low};
    wire signed [47:0] high_wide = {part_high, 12'd0};
    wire signed [51:0] term = negate_2 ? -{{4{product[47]}}, product} : {{4{product[47]}}, product};

    // multiplier in two stages: partial products, then their sum
    always @(posedge clk) begin
        part_low <= a_signed * b_low;
        part_high <= a_signed * b_high;
        product <= low_wide + high_wide;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            clear_1 <= 1'b0;
            clear_2 <= 1'b0;
            negate_1 <= 1'b0;
            negate_2 <= 1'b0;
        end else begin
            valid_1 <= valid;
            valid_2 <= valid_1;
            clear_1 <= clear;
            clear_2 <= clear_1;
            negate_1 <= negate;
            negate_2 <= negate_1;
        end
    end

    // accumulator
    always @(posedge clk) begin
        if (valid_2) begin
            acc <= clear_2 ? term : acc + term;
        end
    end

endmodule
