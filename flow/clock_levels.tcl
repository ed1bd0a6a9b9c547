# Every cell of clk_core's network at the chip level, from the clock pad down, with its level (flow/clock_tree_walk.tcl),
# for the split of sign-off's clock power by level (flow/clock_power_split.py). Reads DB (a chip database) and
# writes TSV: instance, cell, parent cell on the clock path, depth from the pad, registers below, kind. Cells
# of the other clocks' networks are not in the file; the split counts them as "other clocks".

read_db $::env(DB)
source flow/clock_tree_walk.tcl
set rows [lmap row [clock_tree_cells] {join $row \t}]
set handle [open $::env(TSV) w]
puts $handle [join {instance cell parent depth registers kind} \t]
puts $handle [join $rows \n]
close $handle
puts "clock levels: [llength $rows] cells of clk_core's network written to $::env(TSV)"
