module serial_mult_dual (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               load,
    input  wire signed [20:0] multiplicand,
    input  wire signed [20:0] multiplier,
    output wire signed [41:0] product,
    input  wire               consumed,
    input  wire               cand_phase,
    input  wire        [6:0]  cand_count
);

    wire signed [41:0] m_product;
    wire               busy, m_busy, low_last, m_low_last;
    wire        [3:0]  count, m_count;
    wire signed [23:0] high, m_high;
    wire        [21:0] low, m_low;
    wire signed [20:0] operand, m_operand;

    serial_mult_probe u_real (
        .clk(clk), .rst_n(rst_n), .load(load), .multiplicand(multiplicand), .multiplier(multiplier), .product(product),
        .probe_busy(busy), .probe_count(count), .probe_high(high), .probe_low(low), .probe_low_last(low_last), .probe_operand(operand)
    );

    serial_mult_probe_mutant u_mutant (
        .clk(clk), .rst_n(rst_n), .load(load), .multiplicand(multiplicand), .multiplier(multiplier), .product(m_product),
        .probe_busy(m_busy), .probe_count(m_count), .probe_high(m_high), .probe_low(m_low), .probe_low_last(m_low_last), .probe_operand(m_operand)
    );

    // steps since the load of the running candidate: 1 to 12 in the cycles after cand_count 0, 12, .. 84
    wire [6:0] steps = cand_count - 7'd12 * ((cand_count - 7'd1) / 7'd12);
    wire       after_load = cand_phase && cand_count != 7'd0;

    // the proof starts in reset
    initial assume (!rst_n);

    always @(*) begin
        if (rst_n) begin
            assert (cand_phase || cand_count == 7'd0);
            assert (cand_count <= 7'd96);
            if (after_load) begin
                assert (m_busy && m_count == 4'd0);
                assert (steps == 7'd12 ? !busy && count == 4'd11 : busy && count == steps - 7'd1);
                assert (high == m_high && low == m_low && low_last == m_low_last && operand == m_operand);
            end
            if (consumed)
                assert (product == m_product);
        end
    end

endmodule
