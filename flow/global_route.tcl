source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
# the chip's clock nets may be routed and balanced before the signals (flow/clock_routed.tcl with CLOCK_FIRST)
set clock_first [expr {[info exists clock_route_first] && $clock_route_first}]
read_db $results/[expr {$clock_first ? "4_1_clock" : "4_cts"}].odb
set ::clock_tree_built 1
read_sdc $sdc_func
if {$flow_budgets ne ""} {
    source $flow_budgets
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# the lane: a diode on each input, so that the chip's wires into the lane cannot break the antenna rule
if {$level eq "lane"} {
    source flow/lane_input_diodes.tcl
}
# the chip: irq's reset gate on the root of the reset tree
if {$level eq "chip"} {
    source flow/irq_reset_tap.tcl
}

# routing layers and capacity
set_routing_layers -signal $signal_layers
# the chip's leaf clock nets of small drivers on their own layers, where a layout sets them
if {[info exists clock_leaf_layers]} {
    source flow/clock_leaf_layers.tcl
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# clock wires routed first keep their wires; global routing gives them guides too, for the timing of the
# repairs, and detailed routing holds them (flow/detail_route.tcl)
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -cap_margin $grt_load_margin -slew_margin $grt_load_margin
set setup_options [expr {[info exists grt_keep_buffers] && $grt_keep_buffers ? {-skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin $grt_setup_margin {*}$setup_options
repair_timing -hold -hold_margin $hold_margin
# setup repair can leave a new buffer far from its driver, past that driver's load limit (run chip_own_fill)
if {$grt_design_again} {
    repair_design -cap_margin $grt_load_margin -slew_margin $grt_load_margin
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas: diodes on the global routes, with a margin below the kit's ratios
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $results/5_1_grt_timing.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $results/5_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/5_1_grt_limits.rpt

if {$clock_first} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            incr kept
        }
    }
    puts "clock first: $kept clock nets keep their wires"
}
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
