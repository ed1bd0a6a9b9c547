module sram_1p #(
    parameter WORDS = 512,
    parameter ADDR_BITS = (WORDS > 256) ? 9 : 8
) (
    input  wire                 clk,
    input  wire                 men,
    input  wire                 wen,
    input  wire                 ren,
    input  wire [ADDR_BITS-1:0] addr,
    input  wire [63:0]          din,
    output wire [63:0]          dout
);

    generate
        if (WORDS > 256) begin : g_macro
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        ({64{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (64'd0),
                .A_BIST_BM   (64'd0)
            );
        end else begin : g_macro
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        ({64{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  (64'd0),
                .A_BIST_BM   (64'd0)
            );
        end
    endgenerate

endmodule
