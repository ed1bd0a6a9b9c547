source flow/chip_settings.tcl
source flow/chip_backend.tcl
source flow/corners.tcl
source flow/eco_settings.tcl
# the functional change on the routed base: the cones that flow/eco_cones.py lists are copied in, the gates
# that no longer drive anything are taken out, and only the new cells are placed and their nets routed
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
if {$flow_budgets ne ""} {
    source $flow_budgets
}
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit $eco_fanout_limit
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isPad] || [regexp {sg13g2_(s?dfr|dll|dlh|slgcp|lgcp)} [$master getName]]}
}

# fill out, so that the new cells find free sites; the base's places are kept to count moves at the end
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the patch
set cells {}
set pins {}
set drives {}
set ends {}
set handle [open $::env(PATCH)]
foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {lappend cells [lrange $fields 1 end]}
        pin {lappend pins [lrange $fields 1 end]}
        drive {lappend drives [lrange $fields 1 end]}
        end {lappend ends [lrange $fields 1 end]}
        "" {}
        default {error "eco patch: cannot read '$line'"}
    }
}
close $handle

# new cells: registers under their own names as scan registers, gates under names of their own
set created {}
set new_insts {}
set registers {}
foreach cell $cells {
    lassign $cell name master kind
    if {$kind eq "register"} {
        if {[dict exists $twins $master]} {
            set master [dict get $twins $master]
        }
        set inst_name $name
        lappend registers $name
    } else {
        set inst_name eco_$name
    }
    if {[$block findInst [db_name $inst_name]] ne "NULL"} {
        error "eco patch: $inst_name is in the base already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "eco patch: no cell $master for $inst_name"
    }
    dict set created $name $inst
    dict set new_insts [$inst getName] 1
}

foreach drive $drives {
    lassign $drive cell pin net
    set new_net [odb::dbNet_create $block [db_name eco_$net]]
    [[dict get $created $cell] findITerm $pin] connect $new_net
}

# a base signal: each candidate's net on the pin of the base cell that drives it, or the net of that name
proc base_nets {fields} {
    set found {}
    foreach {net cell pin} $fields {
        set net_object NULL
        set inst [$::block findInst [db_name $cell]]
        if {$cell ne "" && $inst ne "NULL"} {
            set net_object [[$inst findITerm $pin] getNet]
        }
        if {$net_object eq "NULL"} {
            set net_object [$::block findNet [db_name $net]]
        }
        if {$net_object ne "NULL" && $net_object ni $found} {
            lappend found $net_object
        }
    }
    if {![llength $found]} {
        error "eco patch: base signal [lindex $fields 0] is not in the database"
    }
    return $found
}

# connections of the new cells; clocks, ties and base signals are settled once the cells have a place
set clock_pins {}
set tie_pins {}
set base_pins {}
foreach entry $pins {
    lassign $entry cell pin kind
    set fields [lrange $entry 3 end]
    set iterm [[dict get $created $cell] findITerm $pin]
    if {$kind eq "new"} {
        $iterm connect [$block findNet [db_name eco_[lindex $fields 0]]]
    } elseif {$pin eq "CLK" && $cell in $registers} {
        lappend clock_pins [list $iterm [lindex [base_nets $fields] 0]]
    } elseif {$kind eq "tie"} {
        lappend tie_pins [list $iterm [lindex $fields 0]]
    } else {
        $iterm connect [lindex [base_nets $fields] 0]
        lappend base_pins [list $iterm $fields]
    }
}

# scan enable of the new registers from the nearest register's, set after placement
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach name $registers {
    set inst [dict get $created $name]
    if {[$inst findITerm SCE] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# changed ends of base cells onto the new cones; the old drivers that are left without a load go
set touched {}
set orphans {}
foreach entry $ends {
    lassign $entry cell pin kind
    set fields [lrange $entry 3 end]
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} {
        error "eco patch: changed end $cell is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$kind eq "new"} {
        set net [$block findNet [db_name eco_[lindex $fields 0]]]
    } elseif {$kind eq "tie"} {
        error "eco patch: changed end $cell/$pin is tied"
    } else {
        set net [lindex [base_nets $fields] 0]
    }
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} {
        lappend orphans $old
        dict set touched [$old getName] 1
    }
    dict set touched [$net getName] 1
}

set removed {}
while {[llength $orphans]} {
    set net [lindex $orphans end]
    set orphans [lrange $orphans 0 end-1]
    if {[load_count $net] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend orphans $input
            dict set touched [$input getName] 1
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    dict unset touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco patch: [dict size $created] cells added, [llength $registers] of them registers, [llength $removed] cells removed"

# places: each new cell at the weighted mean of the pins it connects, in rounds, from the base cells' pins inward
proc pin_xy {iterm positions} {
    set inst [$iterm getInst]
    if {[dict exists $positions [$inst getName]]} {
        return [dict get $positions [$inst getName]]
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return ""
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list $x $y]
}

set positions {}
set die [$block getCoreArea]
set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name inst} $created {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
                continue
            }
            if {[load_count $net] > 40} {
                continue
            }
            set weight [expr {[$iterm isOutputSignal] ? $eco_load_weight : 1.0}]
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set xy [pin_xy $other $positions]
                if {$xy ne ""} {
                    set sum_x [expr {$sum_x + $weight * [lindex $xy 0]}]
                    set sum_y [expr {$sum_y + $weight * [lindex $xy 1]}]
                    set count [expr {$count + $weight}]
                }
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        } elseif {[dict exists $positions [$inst getName]]} {
            dict set next [$inst getName] [dict get $positions [$inst getName]]
        }
    }
    set positions $next
}
dict for {name inst} $created {
    set xy $middle
    if {[dict exists $positions [$inst getName]]} {
        set xy [dict get $positions [$inst getName]]
    }
    $inst setLocation [lindex $xy 0] [lindex $xy 1]
    $inst setPlacementStatus PLACED
}

# ties beside the pins they hold
set ties 0
foreach entry $tie_pins {
    lassign $entry iterm master
    set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
    set net [odb::dbNet_create $block eco_tie_net_$ties]
    set output [lindex [lmap item [$tie getITerms] { if {[$item isOutputSignal]} { set item } else { continue } }] 0]
    $output connect $net
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    dict set created [$tie getName] $tie
    dict set new_insts [$tie getName] 1
    dict set touched [$net getName] 1
    incr ties
}

# the nets of a base signal: its own and those that the base's buffers repeat it on
proc repeats {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![dict exists $::new_insts [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found px py
            if {$found} {
                set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
            }
        }
    }
    return $best
}

# a base signal for a new pin from the nearest of its nets with a load to spare, or else from a new buffer on
# the nearest of them
set shifted 0
set repeaters 0
foreach entry $base_pins {
    lassign $entry iterm fields
    set nets [base_nets $fields]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e18
    set nearest ""
    set nearest_distance 1e18
    set source ""
    set source_distance 1e18
    set candidates {}
    foreach start $nets {
        foreach candidate [repeats $start] {
            if {$candidate ni $candidates} {
                lappend candidates $candidate
            }
        }
    }
    foreach candidate $candidates {
        set loads [load_count $candidate]
        if {$candidate eq $net} {
            incr loads -1
        }
        set span [distance $candidate $x $y]
        if {$span < $nearest_distance} {
            set nearest $candidate
            set nearest_distance $span
        }
        if {$loads >= $fanout_limit} {
            continue
        }
        if {$span < $source_distance && $loads < $fanout_limit - 1} {
            set source $candidate
            set source_distance $span
        }
        if {$span < $best_distance} {
            set best $candidate
            set best_distance $span
        }
    }
    if {$source eq ""} {
        set source $nearest
    }
    if {$best eq ""} {
        set repeater [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_repeater_$repeaters]
        set best [odb::dbNet_create $block eco_repeated_$repeaters]
        [$repeater findITerm A] connect $source
        [$repeater findITerm X] connect $best
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        dict set created [$repeater getName] $repeater
        dict set new_insts [$repeater getName] 1
        dict set touched [$source getName] 1
        incr repeaters
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr shifted
    }
    dict set touched [$best getName] 1
}

# Clocks: the new registers in groups of up to the fanout limit within a reach, nearest first, each group on a leaf buffer of
# its own beside it, driven from the nearest net of the same tree that feeds leaf buffers and has a load to
# spare, so that the group sits at a leaf's depth in the tree. Hanging them on the nearest base leaves with
# a load to spare gave clock slews up to 590 ps, against the limit of 150.
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            return $net
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
}

set branches {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
            lappend branches $net [[$iterm getInst] getMaster]
            break
        }
    }
}

set waiting {}
foreach entry $clock_pins {
    lassign $entry iterm root
    lappend waiting [list $iterm [tree_root $root]]
}
set groups 0
while {[llength $waiting]} {
    lassign [lindex $waiting 0] first root
    lassign [[$first getInst] getLocation] x y
    set ranked {}
    foreach entry $waiting {
        lassign $entry iterm other_root
        if {$other_root ne $root} {
            continue
        }
        lassign [[$iterm getInst] getLocation] ix iy
        set span [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$span <= $eco_leaf_reach * [$block getDbUnitsPerMicron]} {
            lappend ranked [list $span $entry]
        }
    }
    set group [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$fanout_limit - 1}]] { lindex $item 1 }]
    set waiting [lmap entry $waiting { if {$entry in $group} { continue } else { set entry } }]

    set sum_x 0
    set sum_y 0
    foreach entry $group {
        lassign [[[lindex $entry 0] getInst] getLocation] ix iy
        incr sum_x $ix
        incr sum_y $iy
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]

    set parent ""
    set parent_master ""
    set best_distance 1e18
    foreach {net master} $branches {
        if {[tree_root $net] ne $root || [load_count $net] >= $fanout_limit} {
            continue
        }
        set span [distance $net $cx $cy]
        if {$span < $best_distance} {
            set parent $net
            set parent_master $master
            set best_distance $span
        }
    }
    if {$parent eq ""} {
        error "eco patch: no branch of [$root getName] with a load to spare"
    }

    set leaf [odb::dbInst_create $block $parent_master clkbuf_leaf_eco${groups}_[$root getName]]
    set leaf_net [odb::dbNet_create $block clknet_leaf_eco${groups}_[$root getName]]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation $cx $cy
    $leaf setPlacementStatus PLACED
    foreach entry $group {
        [lindex $entry 0] connect $leaf_net
    }
    dict set created [$leaf getName] $leaf
    dict set new_insts [$leaf getName] 1
    dict set touched [$parent getName] 1

    incr groups
}
puts "eco patch: [llength $clock_pins] new registers on $groups new leaf buffers"

# scan enable from the nearest register with one to spare
set scan_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $new_insts [$inst getName]]} {
        lappend scan_registers $inst [$inst getLocation]
    }
}
foreach name $registers {
    set iterm [[dict get $created $name] findITerm SCE]
    lassign [[dict get $created $name] getLocation] x y
    $iterm disconnect
    set best ""
    set best_distance 1e18
    foreach {inst location} $scan_registers {
        lassign $location ix iy
        set span [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$span >= $best_distance} {
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [load_count $net] >= $fanout_limit} {
            continue
        }
        set best $net
        set best_distance $span
    }
    $iterm connect $best
    dict set touched [$best getName] 1
}

# the new registers join the chains beside a register of the same tree, the same number in each chain
# within one
set chain_of {}
set feeds {}
# the scan input that a register's output reaches, through the buffers, inverter pairs and delay cells of repair
proc scan_successor {net} {
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        lassign $queue current inverted
        set queue [lrange $queue 2 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {!$inverted && [[$iterm getMTerm] getName] in {SCD scan_in}} {
                return $iterm
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_} $master -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
                    }
                }
            }
        }
    }
    return ""
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst u_pad_cnv_data_$chain] findITerm p2c] getNet]
    set previous ""
    while {1} {
        set next [scan_successor $net]
        if {$next eq ""} {
            break
        }
        if {$previous ne ""} {
            dict set feeds [$previous getName] $next
        }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        dict set chain_of [$inst getName] $chain
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
}
set chain_sizes [lrepeat $scan_chains 0]
dict for {member chain} $chain_of {
    lset chain_sizes $chain [expr {[lindex $chain_sizes $chain] + 1}]
}
puts "eco patch: chain registers found $chain_sizes"
set per_chain [lrepeat $scan_chains 0]
set quota [expr {([llength $registers] + $scan_chains - 1) / $scan_chains}]
proc leaf_root {inst} {
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} {
        return ""
    }
    regsub {^clkbuf_leaf_[^_]+_} [[$driver getInst] getName] {} root
    return $root
}
set stitched 0
foreach name [lsort $registers] {
    set inst [dict get $created $name]
    lassign [$inst getLocation] x y
    set root [leaf_root $inst]
    set best ""
    set best_distance 1e18
    dict for {member chain} $chain_of {
        if {[lindex $per_chain $chain] >= $quota || ![dict exists $feeds $member]} {
            continue
        }
        set other [$block findInst $member]
        lassign [$other getLocation] ox oy
        set span [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$span >= $best_distance || [leaf_root $other] ne $root || [string match *sync_q* $member]} {
            continue
        }
        set best $other
        set best_distance $span
    }
    if {$best eq ""} {
        error "eco patch: no chain register for $name"
    }
    set chain [dict get $chain_of [$best getName]]
    lset per_chain $chain [expr {[lindex $per_chain $chain] + 1}]

    # between the chosen register and the next in its chain: the net that fed the next one's scan input now
    # feeds the new register's, and the new register's output feeds the next one
    set next_scan [dict get $feeds [$best getName]]
    set link [$next_scan getNet]
    [$inst findITerm SCD] connect $link
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [db_name scan_link_$name]]
        [$inst findITerm Q] connect $output
    }
    $next_scan disconnect
    $next_scan connect $output
    dict set feeds [$best getName] [$inst findITerm SCD]
    dict set feeds [$inst getName] $next_scan
    dict set chain_of [$inst getName] $chain
    dict set touched [$link getName] 1
    dict set touched [$output getName] 1
    incr stitched
}
puts "eco patch: $stitched registers stitched, by chain $per_chain"

# legal places for the new cells alone
proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_new_cells

# Timing of the new cones on estimated wires, once they have legal places. Copied gates can stand far apart,
# so buffers and sizes are repaired on the new and changed nets alone, with every base cell and every other
# net held. Placing the repair's buffers may shift a base cell by a site or two, which the record lists; with
# the base cells locked as well, the SPI read path from u_trk0 missed by 0.04 ns once routed.
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set base_names {}
set held {}
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
    if {![dict exists $new_insts [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_design -cap_margin $eco_patch_load_margin -slew_margin $eco_patch_load_margin
repair_reachable_ends
repair_timing -setup -setup_margin $eco_patch_setup_margin
foreach object $held {
    $object setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        if {![dict exists $new_insts [$inst getName]]} {
            dict set created [$inst getName] $inst
            dict set new_insts [$inst getName] 1
            incr repair_cells
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
# repair may have taken out some of the copied buffers
set living {}
dict for {name flag} $new_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set living $name $inst
    }
}
set created $living
set new_insts [dict map {name inst} $living {set inst 1}]
puts "eco patch: $repair_cells buffers from repair of the new cones, [dict size $created] new cells in all"

place_new_cells
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getLocation] ne [dict get $start_places [$inst getName]]} {
        lappend moved [$inst getName]
    }
}
puts "eco patch: [llength $moved] base cells moved"
global_connect

# the wires of every net whose pins changed are routed again
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
dict for {name inst} $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr rerouted
        }
    }
}
puts "eco patch: $rerouted nets routed again, $shifted pins moved to a repeated net, $repeaters buffers added"
global_route -end_incremental
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

# the record of the change
set handle [open $results/eco_patch.rpt w]
puts $handle "added [dict size $created]"
puts $handle "registers [llength $registers]"
puts $handle "removed [llength $removed]"
puts $handle "base cells moved [llength $moved]"
puts $handle "nets rerouted $rerouted"
puts $handle "scan registers by chain $per_chain"
dict for {name inst} $created {
    puts $handle "added $name [[$inst getMaster] getName]"
}
foreach item $removed {
    puts $handle "removed [join $item]"
}
foreach name $moved {
    puts $handle "moved $name"
}
close $handle

# the ECO's own cells, which the later repairs may move
set handle [open $results/eco_cells.txt w]
dict for {name inst} $created {
    puts $handle [$inst getName]
}
close $handle

extract_for_timer
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $results/5_2_route.odb
write_def $results/5_2_route.def
