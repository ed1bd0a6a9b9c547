# the pads are the ports' own cells
set port_buffers 0

# clock tree
set cts_max_skew 0.25
# The tree builder's tree of sg13g2_buf_16 alone, with no tree made later for hold, is the start:
# release 2.1 kept it and drew 9.40 mW of sign-off clock power; smaller buffers spread the registers over 0.27
# to 0.33 ns once routed while the balancing worked on the placement's estimate (runs/release_2.1.rst).
set cts_options {-buf_list {sg13g2_buf_16} -no_tree_balance}
# The tree is then sized by level (flow/clock_sizing.tcl): one level of leaf cells behind each bank gate, and
# below the trunk the smallest buffer whose loads see at most clock_size_slew at the slow corner on the estimate
set clock_sizing flow/clock_sizing.tcl
set clock_size_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_size_slew 0.150
set trunk_registers 256
set clock_collapse_reach 100.0
# then the own balancing across gated and ungated sinks and the lanes (flow/clock_balance.tcl)
set clock_balance flow/clock_balance.tcl
# late subtrees are sped up by a larger driver, and the band is centred on the median sink
set balance_upsize 1
set balance_center median
set balance_band 0.14
set balance_late 0.03
set balance_rounds 6
set balance_reach 400.0
# an early bank gate moves to a later tree net of its domain before it takes a delay cell
set balance_early_moves 1
set balance_wire_delay 0.0002
set balance_delay_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_balance flow/chip_clocks.tcl
# after the balancing, the core reset synchroniser's register with the mean register (flow/chip_reset_clock.tcl)
set tree_after_balance flow/chip_reset_clock.tcl
# after routing, the balancing again on the routed extraction (flow/clock_routed.tcl): it stops at a spread of
# routed_balance_stop ns, leaving room for the hold repair and antenna fixes after it, or after
# routed_balance_rounds rounds; clock cells over clock_slew_bound at the typical corner are upsized (sign-off's
# bound is 0.150 ns there)
set routed_clock_stage flow/clock_routed.tcl
set routed_balance_stop 0.22
set routed_balance_band 0.18
# the sizes that the routed balancing may give a tree buffer: slower ones too, which keep its nets and their
# extraction, within a slow-corner slew of routed_slew_limit at its loads and its siblings (0.140 ns at the
# typical corner reads about 1.53 times that at the slow one)
set routed_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set routed_slew_limit 0.21
# and the delay cells that it may put ahead of a subtree that lies early as a whole, while its sinks have fewer
# than routed_max_levels clock cells above them
set routed_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set routed_max_levels 13
set routed_balance_rounds 8
set clock_slew_bound 0.140
set hold_margin 0.1
# The global route's estimates read setup optimistic against the routed chip on sign-off's spread: on run
# chip_irq_tap by a median of 0.126 ns over the 200 worst ends, 0.310 ns at the 95th percentile and 0.562 ns at
# most (flow/README.rst). Setup repair at global route aims 0.4 ns above zero, beyond the 95th percentile.
# Routed nets of over 50 fF carried 1.66 times their estimated load and driver slew at the 95th percentile
# (runs/grt_margins_table.rst), so design repair at global route keeps 40% of each limit in hand.
set grt_setup_margin 0.4
set grt_load_margin 40
set grt_design_again 1
# Setup repair at global route keeps the buffers that design repair put in. Taken out, they left nets that the
# global route had not routed whole, and the routed chip read two of them past their driver's reach: from
# sg13g2_xnor2_1 _51962_ 0.193 pF at 2.47 ns of slew (run a4, 342 buffers taken out) and _52343_ 3.34 ns against
# its limit of 2.507 ns (run a6, 292), where release 2.4's run had taken out 169 and kept a buffer on each.
set grt_keep_buffers 1
# every stage reads the pads' outside nets as sign-off does, so no budget of the flow's own
set flow_budgets ""

# routing: Metal1 and Metal2 carry the cells' pins
set layer_adjustments {Metal1 0.7 Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15}
set antenna_margin 15
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO on the routed chip
# The pads' outside nets break the slew and load limits of the board's driver and load, which no cell of the
# chip can mend. Design repair stopped on them with an internal error, and setup repair did the same while
# buffering toward the output pads beyond the last row of the core, so the ECO sizes cells for setup and
# buffers for hold alone.
# The ECO extracts each corner at sign-off's spread (flow/rc.tcl). On run chip_irq_budget its 20 worst setup
# ends read 0.12 ns worse to 0.014 ns better than sign-off's, and its 20 worst hold ends within 0.005 ns.
# Release 2.0 signed off with +0.127 ns of setup and +0.051 ns of hold, so the aims lie above those floors by
# at least that difference: setup 0.15 ns and hold 0.06 ns in both modes.
set eco_hold_margin 0.06
set hold_delay_cell sg13g2_dlygate4sd3_1
set load_buffer sg13g2_buf_4
set eco_setup_margin 0.15
set eco_repair_options {no_design_repair sizes_only}

# ports on the Metal5 of their pad's pin: signals stay at Metal5 and below, ports too
set port_pin_layer Metal5
