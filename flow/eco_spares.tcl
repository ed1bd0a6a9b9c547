source flow/chip_settings.tcl
source flow/chip_backend.tcl
source flow/corners.tcl
source flow/hold_wires.tcl
# a change wired on the spare gates of the routed base, on the metal layers alone: every cell keeps its master
# and place, each gate of the patch takes the free spare of its kind nearest its pins, and only the nets whose
# pins changed are routed again, with every other net's wiring held
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
set report [open $results/eco_spares.rpt w]
proc note {text} {
    puts $text
    puts $::report $text
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco spares: no net $name in the base"
    }
    return $net
}

proc find_pin {path} {
    set slash [string last / $path]
    set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco spares: no cell for $path in the base"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco spares: no pin $path in the base"
    }
    return $iterm
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the patch
set gates {}
set gate_pins [dict create]
set near_nets [dict create]
set ends {}
set handle [open $::env(PATCH)]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        gate {
            lassign $fields - name master
            lappend gates $name
            dict set gate_master $name $master
            dict set gate_pins $name {}
        }
        pin {
            lassign $fields - name pin kind net
            dict lappend gate_pins $name [list $pin $kind $net]
        }
        end {lappend ends [lrange $fields 1 end]}
        near {dict set near_nets [lindex $fields 1] [lindex $fields 2]}
        "" {}
        default {error "eco spares: cannot read '$line'"}
    }
}
close $handle

# free spares: every input on the group's tie-low net and the output open
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] - group]} {
        continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# the count by kind against the free spares, before any change
set wanted [dict create]
foreach name $gates {
    dict incr wanted [dict get $gate_master $name]
}
set short 0
dict for {master count} $wanted {
    set available [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
    note "eco spares: $master $count wanted, $available free"
    if {$count > $available} {
        incr short
    }
}
if {$short} {
    error "eco spares: the patch does not fit the free spares"
}

# Each gate takes a free spare of its kind: first the nearest to the mean of its base pins, then, gate by gate
# until nothing improves, the one that gives its nets the shortest half perimeter, the base pins counted at
# their drivers and changed ends, the other gates at their spares
proc mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

set net_points [dict create]
set net_gates [dict create]
foreach name $gates {
    foreach entry [dict get $gate_pins $name] {
        lassign $entry pin kind net
        dict lappend net_gates $net $name
        if {$kind eq "base" && ![dict exists $net_points $net]} {
            foreach iterm [[find_net $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend net_points $net [pin_xy $iterm]
                }
            }
        }
    }
}
foreach entry $ends {
    lassign $entry path net
    dict lappend net_points $net [pin_xy [find_pin $path]]
}

proc half_perimeter {net chosen} {
    set points [expr {[dict exists $::net_points $net] ? [dict get $::net_points $net] : {}}]
    foreach name [lsort -unique [dict get $::net_gates $net]] {
        lappend points [[dict get $chosen $name] getLocation]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A spare gate is of the smallest size, so the net from the patch to a base pin counts end_weight times, as does
# the net from a base driver to the buffer that the patch puts beside it: with equal weights the AOI21 ahead of
# the read data register's bit 8 took a group 540 um from it and its 0.1 pF took 1.45 ns, 0.46 ns short of the
# core clock
set end_weight 4
proc gate_cost {name chosen} {
    set cost 0
    foreach net [lsort -unique [lmap entry [dict get $::gate_pins $name] {lindex $entry 2}]] {
        set near [expr {[dict exists $::near_nets $name] && [dict get $::near_nets $name] eq $net}]
        set weight [expr {[lsearch -index 1 $::ends $net] >= 0 || $near ? $::end_weight : 1}]
        incr cost [expr {$weight * [half_perimeter $net $chosen]}]
    }
    return $cost
}

# Gates per spare group at most: eight gates wired in one group of 17 cells left the router six to fourteen
# violations between the new wires and the held ones over the group, which it did not clear in 15 rounds
set group_gates [expr {[info exists ::env(SPARE_GROUP_GATES)] ? $::env(SPARE_GROUP_GATES) : 3}]
proc group_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] - group
    return $group
}
proc group_full {inst chosen exclude} {
    set count 0
    dict for {name other} $chosen {
        if {$name ne $exclude && [group_of $other] eq [group_of $inst]} {
            incr count
        }
    }
    expr {$count >= $::group_gates}
}

set chosen [dict create]
set taken [dict create]
set centre [mean [concat {*}[dict values $net_points]]]
foreach name $gates {
    set points {}
    foreach entry [dict get $gate_pins $name] {
        set net [lindex $entry 2]
        if {[dict exists $net_points $net]} {
            lappend points {*}[dict get $net_points $net]
        }
    }
    lassign [expr {[llength $points] ? [mean $points] : $centre}] x y
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free [dict get $gate_master $name]] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {![dict exists $taken [$inst getName]] && $distance < $best_distance && ![group_full $inst $chosen $name]} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set chosen $name $best
    dict set taken [$best getName] 1
}
for {set round 0} {$round < 50} {incr round} {
    set moves 0
    foreach name $gates {
        set current [dict get $chosen $name]
        set best $current
        set best_cost [gate_cost $name $chosen]
        foreach inst [dict get $free [dict get $gate_master $name]] {
            if {[dict exists $taken [$inst getName]] || [group_full $inst $chosen $name]} {
                continue
            }
            dict set chosen $name $inst
            set cost [gate_cost $name $chosen]
            if {$cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
        dict set chosen $name $best
        if {$best ne $current} {
            dict unset taken [$current getName]
            dict set taken [$best getName] 1
            incr moves
        }
    }
    if {$moves == 0} {
        break
    }
}
set total 0
foreach net [dict keys $net_gates] {
    incr total [half_perimeter $net $chosen]
}
note [format "eco spares: assignment settled in %d rounds, %.1f um of half perimeter" [expr {$round + 1}] [expr {double($total) / $dbu}]]

# detailed routing in rounds of a few iterations each
set route_rounds 4
set route_iterations 8

# global routes opened before any change, so that the changed nets get new guides
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the wiring: spare inputs off their ties onto the patch's nets, outputs onto new nets, ends onto the outputs
set touched [dict create]
set removed_nets {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}
foreach name $gates {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach entry [dict get $gate_pins $name] {
        lassign $entry pin kind net_name
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        if {$kind eq "base"} {
            set net [find_net $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        $iterm connect $net
        touch $net
    }
    $inst setDoNotTouch 1
}
foreach entry $ends {
    lassign $entry path net_name
    set iterm [find_pin $path]
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    note "eco spares: $path moved from [$old getName] to $net_name"

    # a base net left without a load goes, and its driver stays in place with its output open, as a spare's
    set loads 0
    set driver ""
    foreach other [$old getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        } elseif {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        note "eco spares: [$old getName] has no load left; [[$driver getInst] getName]/[[$driver getMTerm] getName] is left open"
        dict unset touched [$old getName]
        lappend removed_nets [$old getName]
        $driver disconnect
        odb::dbNet_destroy $old
    }
}

# the record: each gate's spare, and its distance (um) from the base pins and other gates it joins
set table [open $results/eco_spares.txt w]
note "eco spares: gate master spare group x y distance"
foreach name $gates {
    set inst [dict get $chosen $name]
    lassign [$inst getLocation] x y
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [pin_xy $other] other_x other_y
                set total [expr {$total + abs($other_x - $x) + abs($other_y - $y)}]
                incr count
            }
        }
    }
    regexp {^spare_(\d+)_} [$inst getName] - group
    set line [format "%s %s %s %s %.1f %.1f %.1f" $name [dict get $gate_master $name] [$inst getName] $group \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$count ? $total / $count / $dbu : 0.0}]]
    note "eco spares: $line"
    puts $table "spare\t[join $line \t]"
}
close $table

# only the touched nets are routed again; every other routed net is held as special wires
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Every other net's wiring is held. Where the router still leaves violations after a round, the held signal nets
# with a wire within a micron of one are routed again with the patch's nets in the next round, and recorded.
# Clock nets are released only in a round where no signal net lies near a violation: with them held
# throughout, one Metal1 spacing violation inside a spare group stayed through three rounds.
proc violation_boxes {file} {
    set boxes {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
        }
    }
    close $handle
    return $boxes
}

proc wire_near {wire boxes reach} {
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    $walker begin $wire
    set near 0
    while {!$near && [$walker next $shape]} {
        set box [$shape getBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        foreach marker $boxes {
            lassign $marker bx1 by1 bx2 by2
            if {$x1 <= $bx2 + $reach && $x2 >= $bx1 - $reach && $y1 <= $by2 + $reach && $y2 >= $by1 - $reach} {
                set near 1
                break
            }
        }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $walker
    return $near
}

set faults_before [wiring_faults]
set released {}
for {set round 1} {$round <= $route_rounds} {incr round} {
    set others {}
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            lappend others $net
        }
    }
    set held [hold_wires $others]
    detailed_route -output_drc $results/eco_spares_drc_$round.rpt -droute_end_iter $route_iterations
    release_wires
    set boxes [violation_boxes $results/eco_spares_drc_$round.rpt]
    note "eco spares: route round $round, [dict size $touched] nets routed, $held held, [llength $boxes] violations"
    if {![llength $boxes] || $round == $route_rounds} {
        break
    }
    set reach $dbu
    set count [llength $released]
    foreach kind {signal clock} {
        foreach net $others {
            if {($kind eq "clock") == ([$net getSigType] eq "CLOCK") && [wire_near [$net getWire] $boxes $reach]} {
                lappend released [$net getName]
                touch $net
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {[llength $released] > $count} {
            break
        }
    }
    note "eco spares: [llength $released] held nets released beside the violations"
}
if {[llength $boxes]} {
    error "eco spares: [llength $boxes] routing violations left after $route_rounds rounds"
}
note "eco spares: [dict size $touched] nets rerouted, [llength $released] of them released beside violations, wiring faults $faults_before before and [wiring_faults] after"
foreach name [lsort $released] {
    note "eco spares: released $name"
}
foreach name [lsort [dict keys $touched]] {
    note "eco spares: rerouted $name"
}

# a diode would be a base-layer cell, so an antenna break on a new wire is mended by its layers alone
set antennas [check_antennas -report_file $results/eco_spares_antenna.rpt]
note "eco spares: antenna violations $antennas, wiring faults [wiring_faults]"
if {$antennas > 0 || [wiring_faults] > 0} {
    error "eco spares: the routed patch has $antennas antenna violations and [wiring_faults] wiring faults"
}

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
close $report
