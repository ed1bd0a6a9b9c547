kind = "block"
kit = "ihp-sg13g2"
# planned size of the chip level at six lanes with clock gating, from the synthesis at its RTL freeze
cells = 43000

[limits]
# 2% per rail in total, 0.4% of it inside each lane
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = "clk_cnv"
modes = ["func"]
period_ns = 125.0

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = "clk_rpt"
modes = ["func"]
period_ns = 16.667

[[timing.clock]]
name = "clk_rpt_out"
modes = ["func"]
period_ns = 16.667

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# board timing at 10 pF
[[timing.port]]
name = ["cnv_data*", "cnv_chan*", "cnv_iq", "cnv_frame", "cnv_ping"]
modes = ["func"]
input_ns = [2.0, 50.0]
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput and report latency, in core cycles
[[goal]]
figure = "bench_lag_cycles"
max = 10000

[[goal]]
figure = "bench_track_cycles"
max = 120000

[[goal]]
figure = "bench_report_latency_cycles"
max = 7

# outline at RTL freeze: square die for 52% core utilization
[[goal]]
figure = "die_area_um2"
max = 7043716
