source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use

# detailed routing; clock wires routed first are held, and only nets that the repairs broke are routed again
set clock_first [expr {[info exists clock_route_first] && $clock_route_first}]
if {$clock_first} {
    source flow/hold_wires.tcl
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            lappend clock_nets $net
        }
    }
    puts "clock first: [hold_wires $clock_nets] clock nets held"
}
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
if {$clock_first} {
    release_wires
    if {[wiring_faults] > 0} {
        detailed_route
    }
}
check_antennas -report_file $results/5_2_route_antenna.rpt

# fill cells alone: the kit's decap cells break M1.b beside the rails
filler_placement $fill_cells
global_connect
check_placement

extract_for_timer
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $results/5_2_route_timing.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $results/5_2_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/5_2_route_limits.rpt

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
