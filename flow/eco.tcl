source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
# one session a mode: shift first, from the routed database, then func, which writes the final one
set mode $::env(MODE)
set stage [dict get {shift 6_1_eco_shift func 6_2_eco_func} $mode]
# at the chip the shift session starts from the clock balanced on the routed database (flow/clock_routed.tcl)
set routed_stage [expr {[info exists routed_clock_stage] ? "5_3_clock" : "5_2_route"}]
read_db $results/[dict get [list shift $routed_stage func 6_1_eco_shift] $mode].odb
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
if {$mode eq "func" && $flow_budgets ne ""} {
    source $flow_budgets
}
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use

# Each corner on its own spread of the extraction, as sign-off reads it; at the chip without the nets from the
# bond pads to the pad cells, which sign-off reads as the pins and the board's load (flow/spef_without_ports.py)
set port_nets [expr {$level eq "chip" ? "pins" : "extracted"}]
# With ECO_CELLS naming a functional ECO's list of its own cells, every other placed cell keeps its place and
# size through the repairs (a resize moved four base cells by a site), and only those cells and the repair's
# new ones change; the release 1.1 chip was built without this.
set eco_cells {}
if {[info exists ::env(ECO_CELLS)]} {
    set handle [open $::env(ECO_CELLS)]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} {
            dict set eco_cells $name 1
        }
    }
    close $handle
}
proc remaining {stage} {
    foreach {corner rules} [list slow_1p08V_125C $::rules_late fast_1p32V_m40C $::rules_early] {
        extract_for_spef $rules
        write_spef $::results/eco_${::mode}_$corner.spef
        if {$::port_nets eq "pins"} {
            exec python3 flow/spef_without_ports.py $::results/eco_${::mode}_$corner.spef $::results/eco_${::mode}_$corner.pins.spef
            file rename -force $::results/eco_${::mode}_$corner.pins.spef $::results/eco_${::mode}_$corner.spef
        }
    }
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
        read_spef -corner $corner $::results/eco_${::mode}_$corner.spef
        file delete $::results/eco_${::mode}_$corner.spef
    }
    set counts [dict create \
        setup_slack [format %.3f [sta::worst_slack -max]] \
        hold_slack [format %.3f [sta::worst_slack -min]] \
        setup_ends [sta::endpoint_violation_count max] \
        hold_ends [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        antennas [check_antennas] \
        wiring [wiring_faults]]
    puts "eco $::mode $stage: $counts"
    return $counts
}

# In shift mode the resets are held, and delay cells for their removal checks would sit on the same nets that
# func mode times against half a period at the forwarded clock's register, so the reset nets stay as they are.
if {$mode eq "shift"} {
    set reset_pins [concat [get_pins -quiet */RESET_B] [get_pins -quiet u_core.g_lane*.u_lane/rst_n]]
    set reset_nets {}
    if {[llength $reset_pins]} {
        foreach pin [get_fanin -to $reset_pins] {
            if {[get_property $pin direction] eq "output"} {
                lappend reset_nets [get_nets -of_objects $pin]
            }
        }
    }
    foreach net $reset_nets {
        set_dont_touch $net
    }
    puts "eco shift: [llength $reset_nets] reset nets kept"
}

# Shift mode's hold at the input pads. In shift the test clock replaces the converter clock, and the registers
# that a converter pad reaches are clocked some 1.5 to 2.8 ns after the pad's earliest input, at the chain heads'
# scan inputs and at the capture registers' D pins alike; the repair's buffers after the pad's fork gained nothing
# there. Each input pad whose ends miss the hold margin gets delay cells once, on its own net between the pad
# and its first fork, as many as its worst end needs at the corner where it is worst; they are counted by pad. Returns the
# count of cells added.
proc pad_hold_delays {pass} {
    # every input port's worst hold end: a port's worst path need not be the worst path of any end
    set worst [dict create]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        set slack [worst_port_hold $name]
        if {$slack ne "" && $slack < $::eco_hold_margin} {
            dict set worst $name $slack
        }
    }
    set block [ord::get_db_block]
    set added 0
    foreach port [lsort -dictionary [dict keys $worst]] {
        set pad [$block findInst u_pad_[string map {[ _ ] {}} $port]]
        if {$pad eq "NULL"} {
            error "no pad cell for input $port"
        }
        set net [[$pad findITerm p2c] getNet]
        lassign [[$pad findITerm p2c] getAvgXY] - x y
        set dbu [$block getDbUnitsPerMicron]
        set cells 0
        # one cell, then as many as the measured gain of the first says, then one at a time
        for {set round 0} {$round < 12} {incr round} {
            set slack [worst_port_hold $port]
            if {$slack >= $::eco_hold_margin} {
                break
            }
            if {$round == 1} {
                set step [expr {max(0.05, $first_slack_gain)}]
                set count [expr {max(1, int(floor(($::eco_hold_margin - $slack) / $step)))}]
            } else {
                set count 1
            }
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $::hold_delay_cell -net [$net getName] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name pad_hold -net_name pad_hold
                incr cells
            }
            if {$round == 0} {
                set first_slack_gain [expr {[worst_port_hold $port] - $slack}]
            }
        }
        set final [worst_port_hold $port]
        puts [format "eco shift pad hold %s: %s, %d delay cells, worst hold %.3f ns before, %.3f ns after" \
            $port $pass $cells [dict get $worst $port] $final]
        dict incr ::pad_hold_cells $port $cells
        incr added $cells
    }
    if {$added} {
        detailed_placement
    }
    return $added
}

# worst hold slack of the paths from an input port, "" where none is timed
proc worst_port_hold {port} {
    set slacks [lmap path [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}
set pad_hold_cells [dict create]

# what the route left, at both corners
set before [remaining before]
set timing_misses [expr {[dict get $before setup_ends] + [dict get $before hold_ends] + [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]

# timing and limits on the extracted wires: hold on the early spread, then setup and limits on the late one.
# The fill cells make way for new cells and come back after.
if {$timing_misses > 0 || [dict get $before hold_slack] < $eco_hold_margin || [dict get $before setup_slack] < $eco_setup_margin} {
    remove_fillers
    set locked {}
    if {[dict size $eco_cells]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_cells [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                $inst setDoNotTouch 1
                lappend locked $inst
            }
        }
    }

    # the delay cells of shift mode at the input pads keep their size in func mode, whose repair once made the one
    # on spi_cs_n a buf_8 and so gave back 0.17 ns of the shift hold that it was put in for
    if {$mode eq "func"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match pad_hold* [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend locked $inst
            }
        }
    }
    set middle $before
    if {$mode eq "shift" && [info exists hold_delay_cell]} {
        pad_hold_delays first
    }
    if {[dict get $before hold_slack] < $eco_hold_margin} {
        routed_hold_repair $eco_hold_margin $rules_early $eco_repair_options
        set middle [remaining hold]
    }
    if {$mode eq "shift" && [info exists hold_delay_cell] && ([dict get $middle hold_ends] > 0 || [dict get $middle hold_slack] < $eco_hold_margin)} {
        if {[pad_hold_delays again]} {
            set middle [remaining padded]
        }
    }
    set late_misses [expr {[dict get $middle setup_ends] + [dict get $middle slew] + [dict get $middle capacitance] + [dict get $middle fanout]}]
    if {$late_misses > 0 || [dict get $middle setup_slack] < $eco_setup_margin} {
        routed_setup_repair $eco_setup_margin $rules_late $eco_repair_options
    }

    # An output over its load or slew limit on the routed wires, which the repair does not buffer: a buffer
    # beside the pin takes the net's loads (three outputs of u_trk1 at 67 fF against 64 on the first routed chip
    # of release 2.0, a report register's scan link at 312 fF against 300 on release 2.4's second layout, and
    # _52493_ at 2.99 ns of slew against 2.507 into a far setup buffer in run a7). The pads' outputs face the
    # board's load and stay as they are.
    if {[info exists load_buffer]} {
        with_output_to_variable limits { report_check_types -max_capacitance -max_slew -violators }
        set buffered 0
        set seen [dict create]
        foreach line [split $limits "\n"] {
            if {![regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] || [dict exists $seen $pin]} {
                continue
            }
            dict set seen $pin 1
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $load_buffer -net [get_full_name [get_nets -of_objects [get_pins $pin]]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 6.0}]] -buffer_name macro_out -net_name macro_out
            incr buffered
        }
        detailed_placement
        puts "eco $mode: $buffered outputs over their load or slew limit buffered"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
    }
    filler_placement $fill_cells
    global_connect
}

# cells put in after the last routed repair (macro output buffers, pad delay cells) are routed here
if {[wiring_faults] > 0} {
    detailed_route
}

# antennas and router markers left on the routed wires
if {[dict get $before antennas] > 0 || [check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route
}
set markers [finish_routing]
puts "eco router markers: $markers"
check_placement

set after [remaining after]
# chip ports on the metal of their pad's pin, below the top signal layer, one shape each
if {[info exists port_pin_layer]} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $port_pin_layer]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pad_pin ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} {
                set pad_pin $iterm
            }
        }
        if {$pad_pin eq ""} {
            continue
        }
        set transform [[$pad_pin getInst] getTransform]
        set pin_box ""
        foreach shape [[$pad_pin getMTerm] getMPins] {
            foreach box [$shape getGeometry] {
                if {[[$box getTechLayer] getName] eq $port_pin_layer} {
                    set pin_box [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $pin_box
                }
            }
        }
        if {$pin_box eq ""} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
        $bpin setPlacementStatus FIRM
        incr moved
    }
    puts "eco: $moved ports on $port_pin_layer"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $results/${stage}_timing.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $results/${stage}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $results/${stage}_limits.rpt
set handle [open $results/$stage.rpt w]
puts $handle "before $before"
puts $handle "after $after"
puts $handle "router markers $markers"
foreach port [lsort -dictionary [dict keys $pad_hold_cells]] {
    puts $handle "pad hold delay cells $port [dict get $pad_hold_cells $port]"
}
close $handle

write_db $results/$stage.odb
write_def $results/$stage.def
if {$mode eq "func"} {
    file copy -force $results/$stage.odb $results/final.odb
    file copy -force $results/$stage.def $results/final.def
    write_verilog $results/final.v
}
