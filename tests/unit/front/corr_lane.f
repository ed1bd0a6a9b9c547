tests/models/sg13g2_slgcp_1.v
rtl/clock_gate.v
rtl/corr_lane.v
tests/unit/front/tb_corr_lane.sv
