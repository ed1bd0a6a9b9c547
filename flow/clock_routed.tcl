# Balancing of clk_core on the routed chip, as a scripted ECO stage between detailed routing and the ECO of
# each mode. The tree stage balanced on the placement's estimate, and routed clock loads run up to 1.5 to 1.7
# times that estimate, so small tree cells end apart once routed. Each round:
#  1. reads the extraction at sign-off's spread of each corner (slow, typical, fast), the pads' outside nets
#     read as sign-off does;
#  2. reports the sinks' latency range at the slow corner (arrival of the late clock), at the fast corner
#     (arrival of the early clock), the worst typical-corner clock slew and the shift of the sinks under
#     clock nets that the last round did not touch;
#  3. stops at a spread of routed_balance_stop ns or after routed_balance_rounds rounds;
#  4. runs the level's balancing (flow/clock_balance.tcl) once with balance_routed set, in a band of
#     routed_balance_band ns centred on the median sink: from the root down, the driver of sinks that pass the
#     band takes the size that leaves the least overflow, so that a late subtree's driver is upsized and an
#     early one's sized down or given a delay cell ahead of it, on the extraction as it stands; no sink moves;
#  5. upsizes every clock cell one step (a delay cell to sg13g2_buf_2) whose load pins read more than
#     clock_slew_bound at the typical corner, before the balancing;
#  6. legalizes the resized cells alone (every other cell locked) and reroutes only the nets at the resized
#     cells' pins, on new guides of an incremental global route, with the wiring of every other clock net
#     held (flow/hold_wires.tcl);
#  7. rounds are not taken back: undoing one by rerouting its nets, or by putting their old wires back,
#     left the spread wider than before the round in the trials of release 2.2, since a reroute of some
#     hundred clock nets moves the sinks by up to 0.1 ns.
# The balancing's band stays where the first routed round set it. Every round goes to the stage's report.
#
# With CLOCK_FIRST set in the environment, the stage runs before any signal is routed (tree attempt 3 of
# release 2.2): it reads the tree stage's database, routes the clock nets alone (every other signal net is
# set aside as special, which the routers pass over), balances them on their own extraction in the same
# rounds, and writes 4_1_clock, from which global and detailed routing go on with the clock wires held.

source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_backend.tcl
set with_typical_corner 1
source flow/corners.tcl
set clock_first [expr {[info exists ::env(CLOCK_FIRST)] && $::env(CLOCK_FIRST)}]
set stage [expr {$clock_first ? "4_1_clock" : "5_3_clock"}]
read_db $results/[expr {$clock_first ? "4_cts" : "5_2_route"}].odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use
source flow/hold_wires.tcl

set report [open $results/$stage.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# extraction of each corner at sign-off's spread, read by the timer
proc routed_extract {} {
    foreach {corner rules} [list slow_1p08V_125C $::rules_late typ_1p20V_25C $::rules_nominal fast_1p32V_m40C $::rules_early] {
        set file $::results/${::stage}_$corner.spef
        extract_for_spef $rules
        write_spef $file
        exec python3 flow/spef_without_ports.py $file $file.pins
        read_spef -corner $corner $file.pins
        file delete $file $file.pins
    }
}

# the clock cells of clk_core (buffers and inverters on tree nets, and clock gates)
proc routed_clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            lappend cells $inst
            continue
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_dlygate* $master]} {
            continue
        }
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        set net [$output getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend cells $inst
        }
    }
    return $cells
}

# worst typical-corner slew at the input pins that a clock cell drives
proc routed_typical_slew {inst} {
    set worst 0.0
    set net [clock_tree_output $inst]
    if {$net eq "NULL"} {
        return 0.0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        with_output_to_variable line { report_slews -corner typ_1p20V_25C -digits 4 [get_pins $name] }
        if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
            set worst [expr {max($worst, $rise, $fall)}]
        }
    }
    return $worst
}

# clock nets between the pad and a sink pin, for the untouched sinks' shift
proc routed_path_nets {name} {
    set nets {}
    set iterm [[ord::get_db_block] findITerm $name]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dly* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $nets
}

# latencies of the sinks at the slow corner (late arrival) and at the fast corner (early arrival)
proc routed_measure {label} {
    set sinks [balance_sinks]
    set late [dict create]
    set lows {}
    set highs {}
    set earliest ""
    set latest ""
    set least 1e9
    set most -1e9
    foreach sink $sinks {
        lassign $sink name low high
        dict set late $name $low
        if {$low < $least} {
            set least $low
            set earliest $name
        }
        if {$high > $most} {
            set most $high
            set latest $name
        }
        lappend lows $low
        lappend highs $high
    }
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    # fast corner: the early clock's arrival, with the lanes' own range as at the slow corner
    set early {}
    foreach sink $sinks {
        lassign $sink name low high
        set pin [get_pins $name]
        if {[get_property [get_property $pin instance] ref_name] eq "corr_lane"} {
            continue
        }
        set arrival [get_property $pin arrival_min_rise]
        if {$arrival >= $::balance_half} {
            set arrival [expr {$arrival - $::balance_half}]
        }
        lappend early $arrival
    }
    set fast [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set slew 0.0
    set worst_cell ""
    foreach inst [routed_clock_cells] {
        set value [routed_typical_slew $inst]
        if {$value > $slew} {
            set slew $value
            set worst_cell [$inst getName]
        }
    }
    # at the register clock pins, which sign-off bounds
    set register_slew 0.0
    foreach sink $sinks {
        set name [lindex $sink 0]
        if {[get_property [get_property [get_pins $name] instance] ref_name] eq "corr_lane"} {
            continue
        }
        with_output_to_variable line { report_slews -corner typ_1p20V_25C -digits 4 [get_pins $name] }
        if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
            set register_slew [expr {max($register_slew, $rise, $fall)}]
        }
    }
    note [format "routed clock %s: %d sinks, slow %.3f to %.3f spread %.3f; fast (early arrivals, registers) spread %.3f; typical clock slew %.3f ns at register pins, %.3f at any clock cell's loads (%s)" \
        $label [llength $sinks] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $spread $fast $register_slew $slew $worst_cell]
    note "routed clock $label: earliest $earliest, latest $latest"
    return [list $spread $late]
}

# each clock cell whose loads read over the bound at the typical corner takes the next larger size
proc routed_slew_repair {} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set upsized 0
    foreach inst [routed_clock_cells] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
            set master sg13g2_buf_1
        }
        set at [lsearch $sizes $master]
        if {$at < 0 || $at == [llength $sizes] - 1} {
            continue
        }
        if {[routed_typical_slew $inst] > $::clock_slew_bound} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
            balance_touch [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
            dict set ::balance_cells [$inst getName] 1
            incr upsized
        }
    }
    return $upsized
}

# the resized cells legalized alone, and the nets at their pins rerouted with every other clock net held
proc routed_reroute {touched} {
    set block [ord::get_db_block]
    set nets {}
    set cells [dict create]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend nets $net
    }
    foreach name [dict keys $::balance_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set cells $name $inst
        }
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    dict for {name inst} $cells {
        dict set before $name [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # a moved cell's other nets are rerouted too
    set moved 0
    dict for {name inst} $cells {
        if {[$inst getLocation] ne [dict get $before $name]} {
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
    }
    if {!$::clock_first} {
        filler_placement $::fill_cells
    }
    global_connect
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # new guides for the changed nets, from the global routes opened before the round's edits
    global_route -end_incremental
    set held {}
    foreach inst [routed_clock_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [lsearch -exact $nets $net] < 0} {
                dict set held [$net getName] $net
            }
        }
    }
    set faults_before [wiring_faults]
    set count [hold_wires [dict values $held]]
    # before the signals are routed, they stay aside; after, every net without wires is routed
    set aside [expr {$::clock_first ? [set_aside_unrouted $nets] : {}}]
    detailed_route
    foreach net $aside {
        $net clearSpecial
    }
    release_wires
    # a net that the route left open or shorted is routed again, the held ones too, before any extraction
    set faults [wiring_faults]
    if {!$::clock_first && $faults > $faults_before} {
        detailed_route
        note "routed clock: $faults wiring faults after the reroute (against $faults_before), [wiring_faults] after routing again"
    }
    note "routed clock: [llength $nets] nets rerouted ([dict size $cells] resized cells, $moved moved by legalization), $count clock nets held"
}

# signal nets without wires, other than the given ones, set aside as special for a route of the clock nets alone
proc set_aside_unrouted {keep} {
    set aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [lsearch -exact $keep $net] >= 0} {
            continue
        }
        $net setSpecial
        lappend aside $net
    }
    return $aside
}

# the routing layers and capacity of the global route, whose guides the reroutes follow
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# before any signal is routed: the clock nets alone
if {$clock_first} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    set aside [set_aside_unrouted $clock_nets]
    global_route
    detailed_route
    foreach net $aside {
        $net clearSpecial
    }
    note "routed clock: [llength $clock_nets] clock nets routed before the signals, [llength $aside] signal nets set aside"
}

# the clock cells' sizes before a round
proc routed_snapshot {} {
    set sizes [dict create]
    foreach inst [routed_clock_cells] {
        dict set sizes [$inst getName] [$inst getMaster]
    }
    return $sizes
}

set balance_routed 1
set balance_rounds 1
set balance_reach 0
set balance_center median
set balance_band $routed_balance_band
set balance_resize_cells $routed_sizes
set balance_insert_cells $routed_delay_cells
set balance_max_levels $routed_max_levels
set balance_slew_limit $routed_slew_limit
source flow/clock_tree_walk.tcl
source flow/tree_report.tcl
set routed_round 0
set last ""
routed_extract
# the balancing's procedures, once, without a round, to measure
set saved_rounds $balance_rounds
set balance_rounds 0
source $clock_balance
set balance_rounds $saved_rounds
lassign [routed_measure routed] spread latencies
while {$spread > $routed_balance_stop && $routed_round < $routed_balance_rounds} {
    incr routed_round
    set last $latencies
    global_route -start_incremental
    # cells over the slew bound first, so that the balancing sees their new delay
    set balance_touched [dict create]
    set balance_cells [dict create]
    set slew_fixed [routed_slew_repair]
    set slew_touched $balance_touched
    set slew_cells $balance_cells
    source $clock_balance
    set balance_touched [dict merge $balance_touched $slew_touched]
    set balance_cells [dict merge $balance_cells $slew_cells]
    note "routed clock round $routed_round: $slew_fixed upsized for typical slew, $balance_resized resized, $balance_added delay cells, [dict size $balance_touched] nets touched"
    if {![dict size $balance_touched]} {
        break
    }
    routed_reroute $balance_touched
    routed_extract
    lassign [routed_measure "after round $routed_round"] spread latencies
    # sinks whose clock path no net of the round lies on
    set shift 0.0
    set count 0
    dict for {name latency} $latencies {
        if {![dict exists $last $name]} {
            continue
        }
        set touched 0
        foreach net [routed_path_nets $name] {
            if {[dict exists $balance_touched $net]} {
                set touched 1
                break
            }
        }
        if {!$touched} {
            set shift [expr {max($shift, abs($latency - [dict get $last $name]))}]
            incr count
        }
    }
    note [format "routed clock round %d: %d sinks under untouched clock nets moved by at most %.3f ns" $routed_round $count $shift]
}
if {!$clock_first} {
    note "routed clock: wiring faults [wiring_faults], router markers [finish_routing]"
}
tree_report
close $report

write_db $results/$stage.odb
write_def $results/$stage.def
