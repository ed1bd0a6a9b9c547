module cordic_vector (
    input  wire        clk,
    input  wire        load,
    input  wire        run,
    input  wire        turn,
    input  wire [3:0]  step,
    input  wire [19:0] angle,
    input  wire [19:0] i_in,
    input  wire [19:0] q_in,
    output wire [15:0] phase
);

    reg  signed [23:0] x;
    reg  signed [23:0] y;
    reg         [19:0] z;
    wire signed [23:0] x_shift;
    wire signed [23:0] y_shift;
    wire signed [23:0] x_base;
    wire signed [23:0] y_base;
    wire               hold;

    assign x_shift = x >>> step;
    assign y_shift = y >>> step;

    // the quarter turn starts from zero, so the adders also negate
    assign x_base = turn ? 24'sd0 : x;
    assign y_base = turn ? 24'sd0 : y;
    assign hold = turn && !x[23];

    // z starts at half a phase step, so its top bits are the rounded phase
    assign phase = z[19:4];

    always @(posedge clk) begin
        if (load) begin
            x <= {{2{i_in[19]}}, i_in, 2'b00};
            y <= {{2{q_in[19]}}, q_in, 2'b00};
            z <= 20'd8;
        end else if (run && !hold) begin
            if (!y[23]) begin
                x <= x_base + y_shift;
                y <= y_base - x_shift;
                z <= z + angle;
            end else begin
                x <= x_base - y_shift;
                y <= y_base + x_shift;
                z <= z - angle;
            end
        end
    end

endmodule
