source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
read_db $results/3_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
source tools/layout.tcl
source flow/tree_report.tcl
set_dont_use $dont_use

# port buffers
if {$port_buffers} {
    buffer_ports -buffer_cell $port_buffer
    estimate_parasitics -placement
    repair_design
    detailed_placement
}

# tree
# Liberty limits every pin to a fanout of 8, clock nets too, so leaf clusters hold eight sinks at most
set_cts_config -sink_clustering_size 8
estimate_parasitics -placement
build_clock_tree 8 $cts_max_skew $cts_options
if {[info exists clock_sizing]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $clock_sizing
}
if {[info exists tree_balance]} {
    source $tree_balance
}
if {[info exists clock_balance]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $clock_balance
}
if {[info exists tree_after_balance]} {
    source $tree_after_balance
}

# the port budgets follow the built tree: they are read again against the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
if {$level eq "chip"} {
    tree_report
}

# timing repair on the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
if {$level eq "chip"} {
    tree_report
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $results/4_cts_timing.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $results/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/4_cts_limits.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
