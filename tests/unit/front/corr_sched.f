tests/models/sg13g2_slgcp_1.v
rtl/clock_gate.v
rtl/corr_lane.v
rtl/doppler_table.v
rtl/doppler_rot.v
rtl/hist_writer.v
rtl/corr_sched.v
tests/unit/front/tb_corr_sched.sv
