# holds a placed level to its floorplan and scan targets; CHECK_DB names another database to judge
source flow/$::env(LEVEL)_settings.tcl
source flow/libraries.tcl
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db $results/3_place.odb
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set tolerance [expr {round(1.0 * $unit)}]

proc microns {value} {
    return [format %.2f [expr {double($value) / $::unit}]]
}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# utilization: cells and macros over the core
set cell_area 0
set macro_area 0
set macros {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_*df* [$master getName]]} {
        lappend registers $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.2f" $utilization $cell_area $macro_area $core_area $utilization_limit]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.3f over %.2f" $utilization $utilization_limit]
}

# die of the settings
if {$level eq "lane"} {
    set die_x $die_width
    set die_y $die_height
} else {
    set die_x $die_size
    set die_y $die_size
}
if {abs([microns [$die dx]] - $die_x) > 0.01 || abs([microns [$die dy]] - $die_y) > 0.01} {
    fail "die [microns [$die dx]] x [microns [$die dy]] um, settings $die_x x $die_y um"
}

# keep-outs: no row and no cell within the halo of a macro
if {$level eq "chip"} {
    set halo [expr {round($macro_halo * $unit)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lassign $keep_out left bottom right top
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
                fail "row [$row getName] within the keep-out of [$inst getName]"
            }
        }
        foreach other [$block getInsts] {
            if {![[$other getMaster] isCore]} {
                continue
            }
            lassign [$other getLocation] x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                fail "cell [$other getName] placed on [$inst getName]"
            }
        }
    }
}

# pin sides and layers
proc side_of {box} {
    set die $::die
    set edges [list \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    return $nearest
}

if {$level eq "lane"} {
    foreach side {west east north south} {
        foreach bus $pin_buses($side) {
            set ports {}
            foreach bterm [$block getBTerms] {
                if {[regexp {^([^\[]+)} [$bterm getName] -> base] && $base eq $bus} {
                    lappend ports $bterm
                }
            }
            if {![llength $ports]} {
                fail "no port $bus"
            }
            foreach bterm $ports {
                foreach pin [$bterm getBPins] {
                    foreach box [$pin getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        if {[side_of $box] ne $side || $layer ne $pin_layer($side)} {
                            fail "pin [$bterm getName] on the [side_of $box] edge in $layer, settings $side in $pin_layer($side)"
                        }
                    }
                }
            }
        }
    }
    foreach net {VDD VSS} {
        foreach pin [[$block findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    fail "supply pin $net in [[$box getTechLayer] getName], settings $supply_pin_layer"
                }
            }
        }
    }
} else {
    foreach side {west east north south} {
        foreach name $pad_order($side) {
            set inst [$block findInst u_pad_$name]
            if {$inst eq "NULL"} {
                fail "no pad u_pad_$name"
                continue
            }
            if {[side_of [$inst getBBox]] ne $side} {
                fail "pad u_pad_$name on the [side_of [$inst getBBox]] edge, settings $side"
            }
        }
    }
}

# macro orientation and place
if {$level eq "chip"} {
    foreach {path orientation place} $macro_plan {
        set found {}
        foreach inst $macros {
            if {[regexp "(^|\[./\])$path\[./\]" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "SRAM $path: [llength $found] instances"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "SRAM $path in [$inst getOrient], plan $orientation"
        }
        if {[string match *south* $place] && [$box yMin] - [$core yMin] > $tolerance} {
            fail "SRAM $path is not flush with the core's south edge"
        }
        if {[string match *north* $place] && [$core yMax] - [$box yMax] > $tolerance} {
            fail "SRAM $path is not flush with the core's north edge"
        }
        if {[string match *-west $place] && [$box xMin] - [$core xMin] > $tolerance} {
            fail "SRAM $path is not flush with the core's west edge"
        }
        if {[string match *-east $place] && [$core xMax] - [$box xMax] > $tolerance} {
            fail "SRAM $path is not flush with the core's east edge"
        }
    }

    set lanes {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "corr_lane" && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            lappend lanes [list $index $inst]
        }
    }
    set lanes [lsort -integer -index 0 $lanes]
    set row_count [expr {[llength $lanes] / 2}]
    set previous {}
    foreach lane $lanes {
        lassign $lane index inst
        set lower [expr {$index < $row_count}]
        set expected [expr {$lower ? "R0" : "R180"}]
        if {[$inst getOrient] ne $expected} {
            fail "lane $index in [$inst getOrient], plan $expected"
        }
        if {$previous ne "" && $index != $row_count} {
            set step [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMin]}]
            if {($lower && $step <= 0) || (!$lower && $step >= 0)} {
                fail "lane $index is out of the chain's order"
            }
        }
        set previous $inst
    }
}

# routing layers: signal pins within the signal layers, nothing of the lane on TopMetal2
lassign [split $signal_layers -] lowest highest
set tech [ord::get_db_tech]
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level_of_pin [[$box getTechLayer] getRoutingLevel]
            if {$level eq "lane" && ($level_of_pin < $low || $level_of_pin > $high)} {
                fail "pin [$bterm getName] in [[$box getTechLayer] getName], outside $signal_layers"
            }
        }
    }
}
if {$level eq "lane"} {
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    fail "lane supply wire on TopMetal2, which the chip keeps"
                    break
                }
            }
        }
    }
}

# scan: every register a scan flop on the enable, chains whole and even, none ending on a synchroniser's first stage
# pins that a net reaches through the buffers and inverters that placement put in, each with its inversion
proc reached {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            # hold repair puts delay cells on scan links too
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                lappend found [list $iterm $inverted]
                continue
            }
            if {$output ne "NULL"} {
                lappend nets $output [expr {$inverted ^ $flip}]
            }
        }
    }
    return $found
}

if {$level eq "lane"} {
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
} else {
    set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
}
set enabled {}
foreach reach [reached $enable_net] {
    lassign $reach iterm inverted
    if {!$inverted} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}
set scan_cells {}
foreach inst $registers {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} {
        fail "register [$inst getName] is $master, not a scan flop"
        continue
    }
    if {![dict exists $enabled [$inst getName]]} {
        fail "scan flop [$inst getName] has its SCE off the scan enable"
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        fail "scan flop [$inst getName] has no scan input"
    }
    dict set scan_cells [$inst getName] 1
}

if {$level eq "lane"} {
    set starts [list [[$block findBTerm scan_in] getNet]]
} else {
    set starts {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend starts [[[$block findInst u_pad_cnv_data_$chain] findITerm p2c] getNet]
    }
}
set visited 0
set lengths {}
set chain 0
foreach net $starts {
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next ""
        foreach reach [reached $net] {
            set iterm [lindex $reach 0]
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {($pin eq "SCD" && [dict exists $scan_cells [$inst getName]]) || ($pin eq "scan_in" && [[$inst getMaster] isBlock])} {
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        set last $next
        if {[[$next getMaster] isBlock]} {
            incr length $segment_length
            set net [[$next findITerm scan_out] getNet]
        } else {
            incr length
            incr visited
            set net [[$next findITerm Q] getNet]
        }
    }
    if {$last eq ""} {
        fail "scan chain $chain has no cells"
    } elseif {[string match *sync_q1* [$last getName]]} {
        fail "scan chain $chain ends on the synchroniser stage [$last getName]"
    }
    lappend lengths $length
    incr chain
}
puts "scan chains: [llength $lengths], lengths $lengths"
if {[llength $lengths] != $scan_chains} {
    fail "[llength $lengths] scan chains, settings $scan_chains"
}
if {$visited != [dict size $scan_cells]} {
    fail "chains reach $visited of [dict size $scan_cells] scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths] + 2} {
    fail "scan chains uneven: $lengths"
}

if {[llength $failures]} {
    error "[llength $failures] floorplan and scan checks failed"
}
puts "floorplan and scan checks passed"
