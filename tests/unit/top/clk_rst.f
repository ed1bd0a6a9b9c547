tests/models/sg13g2_mux2_2.v
rtl/sync_bit.v
rtl/sync_reset.v
tests/models/sg13g2_slgcp_1.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/clk_rst.v
tests/unit/top/tb_clk_rst.v
