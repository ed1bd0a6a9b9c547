kind = "block"
kit = "ihp-sg13g2"
cells = 3200

[limits]
# share of the chip's 2% per rail
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]
