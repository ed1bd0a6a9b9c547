rtl/clock_gate.v
rtl/corr_lane.v
