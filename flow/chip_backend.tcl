# the pads are the ports' own cells
set port_buffers 0

# clock tree
set cts_max_skew 0.25
set cts_options {}
set tree_balance flow/chip_clocks.tcl
set hold_margin 0.1
# The router's extraction gives wires about a tenth less capacitance than sign-off's: a lane output path met
# by 0.27 ns in the flow's timing and missed by 0.09 ns at sign-off (run chip_own_fill), and the flow's timer
# gave sign-off's slack once it read sign-off's parasitics. Setup repair at global route therefore aims 0.4 ns
# above zero, design repair keeps a fifth of each slew and load limit in hand, and the ECO aims 0.4 ns above
# zero too.
set grt_setup_margin 0.4
set grt_load_margin 20
set grt_design_again 1
# the irq pad's budget inside the core, for global route and the ECO
set flow_budgets constraints/chip_flow_budgets.sdc

# routing: Metal1 and Metal2 carry the cells' pins
set layer_adjustments {Metal1 0.7 Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15}
set antenna_margin 15
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO on the routed chip
# The pads' outside nets break the slew and load limits of the board's driver and load, which no cell of the
# chip can mend. Design repair stopped on them with an internal error, and setup repair did the same while
# buffering toward the output pads beyond the last row of the core, so the ECO sizes cells for setup and
# buffers for hold alone.
set eco_hold_margin 0.05
# The flow's own irq miss, which sign-off does not see, never closes, so a round counts for any gain.
set eco_repair_options {-skip_design -setup_margin 0.4 -all_gains -repair_args {-skip_buffering}}

# ports on the Metal5 of their pad's pin: signals stay at Metal5 and below, ports too
set port_pin_layer Metal5
