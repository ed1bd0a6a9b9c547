source flow/$::env(LEVEL)_settings.tcl
source flow/libraries.tcl
read_db $results/2_pdn.odb
source flow/sdc_checks.tcl
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# with ideal clocks the forwarded report clock would reach its pad at once; until the tree is built it takes
# the delay of its own falling-edge register and pad as source latency, which the data's pads have too
proc forwarded_clock_latency {} {
    if {$::level ne "chip"} {
        return
    }
    set falling_edge [lindex [[get_clocks clk_core] waveform] 1]
    set pad_pin [get_pins u_pad_rpt_clk/pad]
    set_clock_latency -source -late [expr {[get_property $pad_pin arrival_max_rise] - $falling_edge}] [get_clocks clk_rpt_out]
    set_clock_latency -source -early [expr {[get_property $pad_pin arrival_min_rise] - $falling_edge}] [get_clocks clk_rpt_out]
}

# first placement, then the chains by location, then placement again along the chains
global_placement -timing_driven -density $place_density
if {$level eq "chip"} {
    source flow/bank_gates.tcl
    source flow/spares.tcl
}
source flow/$::env(LEVEL)_scan.tcl
global_placement -timing_driven -incremental -density $place_density

# each bank clock gate of synthesis at the centre of the registers that it clocks
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} {
        continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [[$iterm getInst] getLocation]
        }
    }
    if {[llength $sinks]} {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
        $inst setLocation $x $y
    }
}

# slew, load and fan-out repair on the placed wires, then legal places on the rows, which end at the
# keep-outs around the macros
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on the legal places, where the buffers of the timing-driven placement no longer fit their loads
estimate_parasitics -placement
forwarded_clock_latency
repair_timing -setup
detailed_placement

estimate_parasitics -placement
forwarded_clock_latency
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $results/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $results/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/3_place_limits.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
source flow/checks.tcl
