module mac_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        clear,
    input  wire        negate,
    input  wire        high,
    input  wire [23:0] operand_a,
    input  wire [12:0] operand_b,
    output reg  [49:0] acc
);

    reg  signed [36:0] product;
    reg                clear_2;
    reg                negate_2;
    reg                high_2;

    // a high slice weighs 2^12
    wire [49:0] term = high_2 ? {{1{product[36]}}, product, 12'd0} : {{13{product[36]}}, product};
    wire [49:0] addend = term ^ {50{negate_2}};
    wire [49:0] base = clear_2 ? 50'd0 : acc;

    // an idle slot adds zero, so the accumulator needs no enable
    always @(posedge clk) begin
        if (valid) begin
            product <= $signed(operand_a) * $signed(operand_b);
        end else begin
            product <= 37'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_2 <= 1'b0;
            negate_2 <= 1'b0;
            high_2 <= 1'b0;
        end else begin
            clear_2 <= valid && clear;
            negate_2 <= valid && negate;
            high_2 <= valid && high;
        end
    end

    always @(posedge clk) begin
        acc <= base + addend + {49'd0, negate_2};
    end

endmodule
