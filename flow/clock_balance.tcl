# Balancing of the built tree of clk_core across gated and ungated sinks and the lanes. The tree builder keeps
# its bound within a branch, but the registers behind a bank gate (whose subtree it does not count) and the ends
# of some long branches still end early or late against the rest. The sinks are every register clock pin of
# clk_core, and each lane's registers, taken as its clock pin plus the lane's insertion delay from its timing
# view (its shortest and longest clock path at the pin's slew). They are held to a band of balance_band ns
# whose top is the latency that one sink in two hundred passes, set in the first round, or with balance_center
# set to median, centred on the first round's median sink, or with balance_center a share, at the latency that
# that share of the sinks does not pass. A delay cell goes in only where the sinks below it have fewer than
# balance_max_levels clock cells above them, if that is set. In each round:
#  - with balance_upsize set, from the root down, where the whole subtree below a tree buffer lies above the
#    band's top and fits the band, the buffer takes the smallest larger size of balance_delay_cells that brings
#    it into the band (or nearest to it); else its children are tried;
#  - a group of sinks above the top by more than balance_late moves, with the buffer or bank gate that drives
#    it, to an earlier tree net of the same gated domain within balance_reach um that has room for a load
#    (none where balance_reach is 0), and goes back where it or the new net's sinks then lie later;
#  - with balance_early_moves set, a bank gate whose registers all lie below the bottom by more than balance_late
#    moves to a later tree net of its domain within balance_reach um, and goes back where it then lies no nearer
#    the band or passes the top, or the new net's sinks pass the top;
#  - from the root down, where the whole subtree below a clock cell lies early and can be made later without
#    passing the top, the cell is made smaller, or a clock gate's leaf buffers take another size, or where no
#    size brings the subtree into the band, it gets a delay cell ahead of it (behind it, if it is a clock
#    gate), once for all of it; else its children are tried;
#  - tree buffers left without loads are removed.
# Expects estimate_parasitics, propagated clocks and lane_views. With balance_routed set, it runs on a routed
# database's extraction: each round sizes across the band (balance_resize) in place of the passes above; no
# trial calls the placement estimate (a resized cell keeps its extracted wires), no delay cell goes in (a new
# net would drop the extraction of the net that it splits), no cell is legalized and no sink moves;
# balance_touched collects the nets that the reroute must take up.

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_half [expr {[lindex [[lindex [get_clocks clk_core] 0] waveform] 1] * 1e9}]

# the lane's insertion delay tables from its slow view: index and values of the shortest and longest clock path
proc balance_lane_tables {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set at [string first "lu_table_template(template_2)" $text]
    if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index]} {
        error "no template_2 index in $file"
    }
    set tables [dict create]
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text]
        if {$at < 0 || ![regexp {cell_rise\(template_2\)\s*.\s*values\("([^"]+)"\)} [string range $text $at end] -> values]} {
            error "no $type table in $file"
        }
        dict set tables $type [split $values ,]
    }
    return [list [split $index ,] $tables]
}
lassign [balance_lane_tables $lane_views/corr_lane_slow_1p08V_125C.lib] balance_lane_index balance_lane_tables

proc balance_interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc balance_lane_insertion {pin} {
    set slew [get_property $pin slew_max_rise]
    set low [balance_interpolate $::balance_lane_index [dict get $::balance_lane_tables min_clock_tree_path] $slew]
    set high [balance_interpolate $::balance_lane_index [dict get $::balance_lane_tables max_clock_tree_path] $slew]
    list $low $high
}

# the timing after a trial: the placement estimate, or on a routed database the extraction as it stands
proc balance_update {} {
    if {![info exists ::balance_routed] || !$::balance_routed} {
        estimate_parasitics -placement
    }
}

# the nets at a changed cell's pins, for the reroute, and the cell
proc balance_touch {args} {
    foreach net $args {
        if {$net ne "NULL"} {
            dict set ::balance_touched [$net getName] 1
        }
    }
}
set balance_touched [dict create]
set balance_cells [dict create]

proc balance_latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    expr {$arrival >= $::balance_half ? $arrival - $::balance_half : $arrival}
}

proc balance_is_gate {inst} {
    string match sg13g2_*gcp_* [[$inst getMaster] getName]
}
# buffers, and delay cells that the routed balancing may have put in a buffer's place
proc balance_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# the input pin of a cell of the clock network
proc balance_input {inst} {
    if {[balance_is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

# domain of a net: the clock gates above it, nearest first, and whether it is inverted; "" where the net does
# not come from the clock pad through buffers, inverters and gates alone
proc balance_domain {net} {
    set key [$net getName]
    if {[dict exists $::balance_domains $key]} {
        return [dict get $::balance_domains $key]
    }
    set driver [$net getFirstOutput]
    set domain ""
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPadIn* $master] && [$inst getName] eq "u_pad_clk"} {
            set domain [list {} 0]
        } elseif {[balance_is_gate $inst] || [balance_is_buffer $inst] || [string match sg13g2_inv_* $master]} {
            set above [balance_domain [[balance_input $inst] getNet]]
            if {$above ne ""} {
                lassign $above gates inverted
                if {[balance_is_gate $inst]} {
                    set gates [concat [list [$inst getName]] $gates]
                } elseif {[string match sg13g2_inv_* $master]} {
                    set inverted [expr {!$inverted}]
                }
                set domain [list $gates $inverted]
            }
        }
    }
    dict set ::balance_domains $key $domain
    return $domain
}

# true if the net lies at or below the given instance in the tree
proc balance_below {net inst} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        if {$cell eq $inst} {
            return 1
        }
        set master [[$cell getMaster] getName]
        if {![balance_is_gate $cell] && ![balance_is_buffer $cell] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[balance_input $cell] getNet]
    }
    return 0
}

proc balance_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# the unit that moves a register: the buffer or gate that drives it, or the bank gate above a buffer that
# hangs straight from that gate
proc balance_unit {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![balance_is_buffer $inst] && ![balance_is_gate $inst]} {
        return ""
    }
    if {[balance_is_buffer $inst]} {
        set domain [balance_domain [[balance_input $inst] getNet]]
        if {$domain eq ""} {
            return ""
        }
        set nearest [lindex $domain 0 0]
        if {[string match clockgate* $nearest]} {
            # a buffer of a bank gate's own subtree: the gate moves
            set inst [$::balance_block findInst $nearest]
        }
    }
    if {[balance_is_gate $inst] && ![string match clockgate* [$inst getName]]} {
        # a unit gate or the report clock's gate is the root of a domain and does not move
        return ""
    }
    return $inst
}

# every register's latency, and the lanes' as their clock pin's plus their insertion delay
proc balance_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} {
            continue
        }
        set name [get_full_name $pin]
        set ref [get_property [get_property $pin instance] ref_name]
        if {[string match RM_IHPSG13_* $ref]} {
            continue
        }
        set latency [balance_latency $pin]
        if {[get_property $pin arrival_max_rise] >= $::balance_half} {
            # the forwarded clock's falling-edge register is set against the report registers
            continue
        }
        if {$ref eq "corr_lane"} {
            lassign [balance_lane_insertion $pin] low high
            lappend sinks [list $name [expr {$latency + $low}] [expr {$latency + $high}]]
        } elseif {![string match sg13g2_*gcp_* $ref]} {
            lappend sinks [list $name $latency $latency]
        }
    }
    return $sinks
}

proc balance_median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# tree nets that may take a moved unit: outputs of clock buffers and bank gates of clk_core's domains
proc balance_tree_nets {} {
    set nets {}
    foreach inst [$::balance_block getInsts] {
        if {[string match clkbuf_hang_* [$inst getName]]} {
            # a hung pin's own buffer sits at its pin's latency, not the registers'
            continue
        }
        if {[balance_is_buffer $inst] && ([string match clkbuf_* [$inst getName]] || [string match balance_* [$inst getName]])} {
            set net [[$inst findITerm X] getNet]
        } elseif {[balance_is_gate $inst]} {
            set net [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$net eq "NULL" || [balance_domain $net] eq ""} {
            continue
        }
        # only nets inside the tree, whose loads are clock cells and lanes: a unit hung on a net that drives
        # registers would make them later
        set internal 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                if {![balance_is_buffer $load] && ![balance_is_gate $load] && ![[$load getMaster] isBlock]} {
                    set internal 0
                    break
                }
            }
        }
        if {!$internal} {
            continue
        }
        lassign [$inst getLocation] x y
        set output [expr {[balance_is_gate $inst] ? "GCLK" : "X"}]
        lappend nets [list $net [balance_latency [get_pins [$inst getName]/$output]] $x $y $inst]
    }
    return $nets
}

proc balance_summary {label sinks} {
    set lows [lmap sink $sinks {lindex $sink 1}]
    set highs [lmap sink $sinks {lindex $sink 2}]
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    puts [format "clock balance %s: %d sinks, latency %.3f to %.3f, spread %.3f, median %.3f" \
        $label [llength $sinks] $low $high [expr {$high - $low}] [balance_median $lows]]
    return [expr {$high - $low}]
}

proc balance_remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::balance_block getInsts] {
            if {![balance_is_buffer $inst] || !([string match clkbuf_* [$inst getName]] || [string match balance_* [$inst getName]])} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [balance_loads $net] > 0} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# the range of latencies below a tree net, whether it is fixed, and its sinks: its register and lane pins, and
# those below the clock cells that it drives; a subtree that holds a pin hung on the tree for its own paths
# (clkbuf_hang_*) of an SRAM or the forwarded clock is fixed
proc balance_subtree {net} {
    set key [$net getName]
    if {[dict exists $::balance_ranges $key]} {
        return [dict get $::balance_ranges $key]
    }
    set low 1e9
    set high -1e9
    set fixed 0
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $::balance_sink_range $name]} {
            lassign [dict get $::balance_sink_range $name] sink_low sink_high pin
            set low [expr {min($low, $sink_low)}]
            set high [expr {max($high, $sink_high)}]
            lappend pins $pin
            continue
        }
        if {[string match clkbuf_hang_* [$inst getName]]} {
            # an SRAM's or the forwarded clock's pin is set against its own paths; other hung pins move along
            foreach load [[[$inst findITerm X] getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isInputSignal] && ([[$cell getMaster] isBlock] || [string match sg13g2_inv_* [[$cell getMaster] getName]])} {
                    set fixed 1
                }
            }
            continue
        }
        set master [[$inst getMaster] getName]
        set output ""
        if {[balance_is_buffer $inst]} {
            set output [$inst findITerm X]
        } elseif {[balance_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [$inst findITerm Y]
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [balance_subtree [$output getNet]] sub_low sub_high sub_fixed sub_pins
        set low [expr {min($low, $sub_low)}]
        set high [expr {max($high, $sub_high)}]
        set fixed [expr {$fixed || $sub_fixed}]
        lappend pins {*}$sub_pins
    }
    set range [list $low $high $fixed $pins]
    dict set ::balance_ranges $key $range
    return $range
}

# the cells that a tree net drives, with their input pins
proc balance_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[balance_is_buffer $inst] || ([balance_is_gate $inst] && $pin eq "CLK") || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend children [list $inst $pin]
        }
    }
    return $children
}

# the input pins on a net
proc balance_load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# the output net of a clock cell
proc balance_output {inst} {
    if {[balance_is_gate $inst]} {
        return [[$inst findITerm GCLK] getNet]
    }
    if {[balance_is_buffer $inst]} {
        return [[$inst findITerm X] getNet]
    }
    return [[$inst findITerm Y] getNet]
}

# the sinks' latency ranges by the database's name of their pin, for the subtree ranges
proc balance_sink_map {sinks} {
    set ::balance_sink_range [dict create]
    foreach sink $sinks {
        set iterm [$::balance_block findITerm [lindex $sink 0]]
        if {$iterm eq "NULL"} {
            error "clock balance: no pin [lindex $sink 0] in the database"
        }
        dict set ::balance_sink_range [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list {*}[lrange $sink 1 2] [lindex $sink 0]]
    }
    set ::balance_ranges [dict create]
}

# latest and earliest latency now of the given sinks
proc balance_measure {pins} {
    set low 1e9
    set high -1e9
    foreach name $pins {
        set pin [get_pins $name]
        set latency [balance_latency $pin]
        if {[get_property [get_property $pin instance] ref_name] eq "corr_lane"} {
            lassign [balance_lane_insertion $pin] in_low in_high
            set low [expr {min($low, $latency + $in_low)}]
            set high [expr {max($high, $latency + $in_high)}]
        } else {
            set low [expr {min($low, $latency)}]
            set high [expr {max($high, $latency)}]
        }
    }
    list $low $high
}

# Early subtrees from the root down: where the whole subtree below a cell lies early, and it can be made later
# without passing the band's top, that is done once for all of it; else the cell's children are tried. The
# ways tried are smaller sizes of the cell itself, if it is a buffer, each of balance_delay_cells for all the
# leaf buffers of a clock gate, and a delay cell of each of balance_delay_cells ahead of the cell, or behind it if
# it is a clock gate; the one that leaves the subtree's earliest sink latest and its latest within the band is
# kept. A delay cell is tried only where no size brings the subtree into the band, since it adds a cell.
proc balance_early {net floor ceiling} {
    set changed 0
    foreach child [balance_children $net] {
        lassign $child inst pin
        if {[string match clkbuf_hang_* [$inst getName]]} {
            continue
        }
        set output [balance_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [balance_subtree $output] low high fixed pins
        if {$low >= $floor || ![llength $pins]} {
            continue
        }
        if {$fixed || $high > $ceiling - 0.02} {
            incr changed [balance_early $output $floor $ceiling]
            continue
        }
        set name [$inst getName]
        set master [$inst getMaster]
        set best ""
        set best_low $low
        set results {}
        if {[balance_is_buffer $inst]} {
            foreach cell $::balance_delay_cells {
                set smaller [[ord::get_db] findMaster $cell]
                if {[$smaller getWidth] >= [$master getWidth]} {
                    continue
                }
                $inst swapMaster $smaller
                balance_update
                lassign [balance_measure $pins] new_low new_high
                if {$new_high <= $ceiling && $new_low > $best_low} {
                    set best [list size $cell]
                    set best_low $new_low
                }
                lappend results [format "%s %.3f" $cell $new_low]
            }
            $inst swapMaster $master
        }
        # a gate's leaf buffers, all at one size, within the sizing's slew at their loads: a larger leaf also
        # loads the gate's weak output, and both lie behind the gate
        if {[balance_is_gate $inst]} {
            set leaves {}
            foreach leaf [balance_children $output] {
                if {[balance_is_buffer [lindex $leaf 0]]} {
                    lappend leaves [lindex $leaf 0] [[lindex $leaf 0] getMaster]
                }
            }
            foreach cell [expr {[llength $leaves] ? $::balance_delay_cells : {}}] {
                set size [[ord::get_db] findMaster $cell]
                set any 0
                foreach {leaf leaf_master} $leaves {
                    $leaf swapMaster $size
                    if {$size ne $leaf_master} {
                        set any 1
                    }
                }
                if {!$any} {
                    continue
                }
                balance_update
                lassign [balance_measure $pins] new_low new_high
                set slew 0.0
                foreach {leaf leaf_master} $leaves {
                    set slew [expr {max($slew, [balance_slew $leaf])}]
                }
                if {$new_high <= $ceiling && $new_low > $best_low && $slew <= $::clock_size_slew} {
                    set best [list leaves $cell]
                    set best_low $new_low
                }
                lappend results [format "leaves %s %.3f" $cell $new_low]
            }
            foreach {leaf leaf_master} $leaves {
                $leaf swapMaster $leaf_master
            }
        }
        # on a routed database no delay cell goes in: a new net would drop the extraction of the one it splits;
        # nor where a size alone brings the subtree into the band
        set routed [expr {[info exists ::balance_routed] && $::balance_routed}]
        set level_room [expr {![info exists ::balance_max_levels] || [balance_levels $pins] < $::balance_max_levels}]
        set sized [expr {$best ne "" && $best_low >= $floor}]
        if {!$routed && $level_room && !$sized} {
            lassign [$inst getLocation] x y
            # A delay cell ahead of a gate would switch with the clock above it, every cycle or whenever the unit
            # is enabled, while behind the gate it switches only when the gate passes the clock.
            set loads [get_pins $name/$pin]
            if {[balance_is_gate $inst]} {
                set loads [balance_load_pins $output]
            }
            set buffer [insert_buffer -buffer_cell [lindex $::balance_delay_cells 0] -load_pins $loads \
                -location [list [expr {$x / double($::balance_dbu)}] [expr {$y / double($::balance_dbu)}]] \
                -buffer_name balance_delay -net_name balance_delay]
            set buffer_name [get_full_name $buffer]
            foreach cell $::balance_delay_cells {
                [$::balance_block findInst $buffer_name] swapMaster [[ord::get_db] findMaster $cell]
                balance_update
                lassign [balance_measure $pins] new_low new_high
                if {$new_high <= $ceiling && $new_low > $best_low} {
                    set best [list delay $cell]
                    set best_low $new_low
                }
                lappend results [format "delay %s %.3f" $cell $new_low]
            }
        }
        if {[lindex $best 0] eq "delay"} {
            set delay [$::balance_block findInst $buffer_name]
            $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            balance_touch [[$delay findITerm A] getNet] [[$delay findITerm X] getNet]
            dict set ::balance_cells [$delay getName] 1
            incr ::balance_added
        } else {
            if {!$routed && $level_room && !$sized} {
                remove_buffers [list $buffer_name]
            }
            if {[lindex $best 0] eq "size"} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
                balance_touch [[balance_input $inst] getNet] $output
                dict set ::balance_cells [$inst getName] 1
                incr ::balance_resized
            }
            if {[lindex $best 0] eq "leaves"} {
                set size [[ord::get_db] findMaster [lindex $best 1]]
                foreach {leaf leaf_master} $leaves {
                    if {$size ne $leaf_master} {
                        $leaf swapMaster $size
                        balance_touch [[balance_input $leaf] getNet] [balance_output $leaf]
                        dict set ::balance_cells [$leaf getName] 1
                        incr ::balance_resized
                    }
                }
            }
        }
        balance_update
        set ::balance_ranges [dict create]
        if {$best eq ""} {
            puts [format "clock balance: below %s %.3f to %.3f, nothing fits the band" $name $low $high]
            incr changed [balance_early $output $floor $ceiling]
        } else {
            puts [format "clock balance: below %s %.3f to %.3f: %s, earliest now %.3f" $name $low $high $best $best_low]
            incr changed
        }
    }
    return $changed
}

# Late subtrees from the root down: where the subtree below a tree buffer reaches above the band's top, the
# buffer takes the smallest larger size of balance_delay_cells that brings its latest sink within the top with
# its earliest still above the bottom, or else the size that comes nearest without passing the bottom; where no
# size helps, its children are tried. A subtree wider than the band is sped up too, because below a bank gate
# its late end cannot come earlier by itself.
proc balance_late_up {net floor ceiling} {
    set changed 0
    foreach child [balance_children $net] {
        lassign $child inst pin
        if {[string match clkbuf_hang_* [$inst getName]]} {
            continue
        }
        set output [balance_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [balance_subtree $output] low high fixed pins
        if {$high <= $ceiling || ![llength $pins]} {
            continue
        }
        set master [$inst getMaster]
        set larger {}
        if {[balance_is_buffer $inst] && !$fixed} {
            foreach cell $::balance_delay_cells {
                set size [[ord::get_db] findMaster $cell]
                if {[$size getWidth] > [$master getWidth]} {
                    lappend larger $size
                }
            }
        }
        set best ""
        set best_high $high
        foreach size $larger {
            $inst swapMaster $size
            balance_update
            lassign [balance_measure $pins] new_low new_high
            if {$new_low >= $floor && $new_high < $best_high - 0.005} {
                set best $size
                set best_high $new_high
                if {$new_high <= $ceiling} {
                    break
                }
            }
        }
        $inst swapMaster [expr {$best eq "" ? $master : $best}]
        balance_update
        set ::balance_ranges [dict create]
        if {$best eq ""} {
            incr changed [balance_late_up $output $floor $ceiling]
        } else {
            balance_touch [[balance_input $inst] getNet] $output
            dict set ::balance_cells [$inst getName] 1
            incr ::balance_upsized
            incr changed
            puts [format "clock balance: below %s %.3f to %.3f: up to %s, latest now %.3f" [$inst getName] $low $high [$best getName] $best_high]
        }
    }
    return $changed
}

# Sizes across the band, for the routed database, from the root down: where the sinks below a tree buffer or
# delay cell pass the band on either side, each cell of balance_resize_cells is tried on it, and the one that
# leaves the least overflow (latest sink above the top plus earliest below the bottom) with the slew at its
# loads and its siblings within balance_slew_limit is kept if it gains at least 2 ps. Where the subtree, a
# gate's too, then still lies early as a whole, each of balance_insert_cells is tried as a delay cell ahead of
# it, if its sinks have fewer than balance_max_levels clock cells above them; on a routed database the net
# ahead keeps its extraction and the new short one is read by its pins alone. The cell's children are then
# tried for what is left. Fixed subtrees pass the search on to their children.
# worst slow-corner slew at the loads of a cell and at those of the net that feeds it
proc balance_slew {inst} {
    set worst 0.0
    foreach net [list [[balance_input $inst] getNet] [balance_output $inst]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
    }
    return $worst
}
# the most clock cells from the clock pad to any of the given sinks (flow/tree_report.tcl counts them so)
proc balance_levels {pins} {
    set most 0
    foreach name $pins {
        set iterm [$::balance_block findITerm $name]
        if {$iterm eq "NULL"} {
            continue
        }
        tree_gates_above $iterm
        set most [expr {max($most, $::tree_depth)}]
    }
    return $most
}
proc balance_overflow {low high floor ceiling} {
    expr {max(0.0, $high - $ceiling) + max(0.0, $floor - $low)}
}
proc balance_resize {net floor ceiling} {
    set changed 0
    foreach child [balance_children $net] {
        lassign $child inst pin
        if {[string match clkbuf_hang_* [$inst getName]]} {
            continue
        }
        set output [balance_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [balance_subtree $output] low high fixed pins
        if {![llength $pins]} {
            continue
        }
        set overflow [balance_overflow $low $high $floor $ceiling]
        if {$overflow <= 0.0} {
            continue
        }
        if {[balance_is_buffer $inst] && !$fixed} {
            set master [$inst getMaster]
            set best $master
            set best_overflow $overflow
            set best_range [list $low $high]
            set slew_before [balance_slew $inst]
            foreach cell $::balance_resize_cells {
                set size [[ord::get_db] findMaster $cell]
                if {$size eq $master} {
                    continue
                }
                $inst swapMaster $size
                balance_update
                lassign [balance_measure $pins] new_low new_high
                set new_overflow [balance_overflow $new_low $new_high $floor $ceiling]
                if {$new_overflow < $best_overflow - 0.002 && [balance_slew $inst] <= max($::balance_slew_limit, $slew_before)} {
                    set best $size
                    set best_overflow $new_overflow
                    set best_range [list $new_low $new_high]
                }
            }
            $inst swapMaster $best
            balance_update
            set ::balance_ranges [dict create]
            if {$best ne $master} {
                balance_touch [[balance_input $inst] getNet] $output
                dict set ::balance_cells [$inst getName] 1
                incr ::balance_resized
                incr changed
                puts [format "clock balance: below %s %.3f to %.3f: %s to %s, now %.3f to %.3f" [$inst getName] $low $high \
                    [$master getName] [$best getName] {*}$best_range]
                if {$best_overflow <= 0.0} {
                    continue
                }
                lassign $best_range low high
                set overflow $best_overflow
            }
        }
        # a subtree still early as a whole: a delay cell ahead of its root, where the levels allow one more
        if {!$fixed && $low < $floor && $high < $ceiling && [balance_levels $pins] < $::balance_max_levels} {
            set name [$inst getName]
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $::balance_insert_cells 0] -load_pins [get_pins $name/$pin] \
                -location [list [expr {$x / double($::balance_dbu)}] [expr {$y / double($::balance_dbu)}]] \
                -buffer_name balance_delay -net_name balance_delay]
            set delay [$::balance_block findInst [get_full_name $buffer]]
            set best ""
            set best_overflow $overflow
            foreach cell $::balance_insert_cells {
                $delay swapMaster [[ord::get_db] findMaster $cell]
                balance_update
                lassign [balance_measure $pins] new_low new_high
                set new_overflow [balance_overflow $new_low $new_high $floor $ceiling]
                if {$new_overflow < $best_overflow - 0.002 && [balance_slew $delay] <= $::balance_slew_limit} {
                    set best $cell
                    set best_overflow $new_overflow
                    set best_range [list $new_low $new_high]
                }
            }
            if {$best eq ""} {
                remove_buffers [list [$delay getName]]
            } else {
                $delay swapMaster [[ord::get_db] findMaster $best]
                balance_touch [[$delay findITerm A] getNet] [[$delay findITerm X] getNet]
                dict set ::balance_cells [$delay getName] 1
                incr ::balance_added
                incr changed
                puts [format "clock balance: below %s %.3f to %.3f: delay %s ahead, now %.3f to %.3f" $name $low $high $best {*}$best_range]
            }
            balance_update
            set ::balance_ranges [dict create]
            if {$best ne "" && $best_overflow <= 0.0} {
                continue
            }
        }
        incr changed [balance_resize $output $floor $ceiling]
    }
    return $changed
}

# Power within the band, for the routed database, from the root down: a tree buffer ahead of every bank gate
# (it switches every cycle or with its unit) whose sinks lie inside the band by balance_recover_margin on both
# sides takes the next smaller size of balance_resize_cells's buffers if its sinks stay so and the slew at its
# loads and its siblings stays within balance_slew_limit; then its children are tried.
proc balance_recover {net floor ceiling} {
    set changed 0
    set sizes [lsearch -all -inline $::balance_resize_cells sg13g2_buf_*]
    foreach child [balance_children $net] {
        lassign $child inst pin
        if {[string match clkbuf_hang_* [$inst getName]] || [string match clockgate* [$inst getName]]} {
            continue
        }
        set output [balance_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        lassign [balance_subtree $output] low high fixed pins
        if {![llength $pins]} {
            continue
        }
        set master [$inst getMaster]
        set at [lsearch $sizes [$master getName]]
        set margin $::balance_recover_margin
        if {!$fixed && $at > 0 && $low >= $floor + $margin && $high <= $ceiling - $margin} {
            set slew_before [balance_slew $inst]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at - 1}]]]
            balance_update
            lassign [balance_measure $pins] new_low new_high
            if {$new_low >= $floor + $margin && $new_high <= $ceiling - $margin && [balance_slew $inst] <= max($::balance_slew_limit, $slew_before)} {
                balance_touch [[balance_input $inst] getNet] $output
                dict set ::balance_cells [$inst getName] 1
                incr ::balance_recovered
                incr changed
            } else {
                $inst swapMaster $master
                balance_update
            }
            set ::balance_ranges [dict create]
        }
        incr changed [balance_recover $output $floor $ceiling]
    }
    return $changed
}

set balance_added 0
set balance_recovered 0
set balance_upsized 0
set balance_resized 0
set balance_moved 0
set balance_removed 0
set balance_root [[[$balance_block findInst u_pad_clk] findITerm p2c] getNet]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set ::balance_domains [dict create]
    set sinks [balance_sinks]
    balance_summary "round $round" $sinks
    # the band: its top at the register that only one in two hundred passes, its bottom balance_band below
    # once per level: a later pass, after pins were hung on the tree, keeps the first pass's band
    if {![info exists ::balance_ceiling] && [info exists ::balance_center] && $::balance_center eq "median"} {
        set ::balance_ceiling [expr {[balance_median [lmap sink $sinks {lindex $sink 1}]] + $balance_band / 2.0}]
    } elseif {![info exists ::balance_ceiling] && [info exists ::balance_center] && [string is double -strict $::balance_center]} {
        set highs [lsort -real [lmap sink $sinks {lindex $sink 2}]]
        set ::balance_ceiling [lindex $highs [expr {int([llength $highs] * $::balance_center)}]]
    } elseif {![info exists ::balance_ceiling]} {
        set highs [lsort -real [lmap sink $sinks {lindex $sink 2}]]
        set ::balance_ceiling [lindex $highs [expr {int([llength $highs] * 0.995)}]]
    }
    set ceiling $::balance_ceiling
    set floor [expr {$ceiling - $balance_band}]
    balance_sink_map $sinks

    set moves 0
    if {[info exists ::balance_routed] && $::balance_routed} {
        incr moves [balance_resize $balance_root $floor $ceiling]
        if {[info exists ::balance_recover_margin]} {
            set ::balance_ranges [dict create]
            incr moves [balance_recover $balance_root $floor $ceiling]
        }
        incr balance_removed [balance_remove_dangling]
        puts "clock balance round $round: band [format %.3f $floor] to [format %.3f $ceiling], $moves cells resized, $::balance_recovered of them smaller for power"
        balance_update
        continue
    }
    if {[info exists ::balance_upsize] && $::balance_upsize} {
        incr moves [balance_late_up $balance_root $floor $ceiling]
        set ::balance_domains [dict create]
        set sinks [balance_sinks]
        balance_sink_map $sinks
    }

    # late groups: each unit to a nearby net of its domain that is earlier by up to the excess
    set groups [dict create]
    foreach sink $sinks {
        set iterm [$balance_block findITerm [lindex $sink 0]]
        if {$iterm eq "NULL"} {
            continue
        }
        set unit [balance_unit $iterm]
        if {$unit ne ""} {
            dict lappend groups $unit $sink
        }
    }
    set tree_nets [expr {$balance_reach > 0 ? [balance_tree_nets] : {}}]
    if {$balance_reach <= 0} {
        set groups [dict create]
    }
    set taken [dict create]
    set moved {}
    foreach unit [dict keys $groups] {
        set members [dict get $groups $unit]
        set low [tcl::mathfunc::min {*}[lmap sink $members {lindex $sink 1}]]
        set high [tcl::mathfunc::max {*}[lmap sink $members {lindex $sink 2}]]
        if {$high <= $ceiling + $balance_late} {
            continue
        }
        set input [balance_input $unit]
        set pin [get_pins [$unit getName]/[[$input getMTerm] getName]]
        set current [$input getNet]
        set domain [balance_domain $current]
        set input_arrival [balance_latency $pin]
        lassign [$unit getLocation] ux uy
        set best ""
        set best_gain 0
        foreach entry $tree_nets {
            lassign $entry net arrival x y driver
            if {$net eq $current || [dict exists $taken $net] || [balance_loads $net] >= 8} {
                continue
            }
            set distance [expr {(abs($x - $ux) + abs($y - $uy)) / double($balance_dbu)}]
            if {$distance > $balance_reach} {
                continue
            }
            set gain [expr {$input_arrival - $arrival - $distance * $balance_wire_delay}]
            if {$gain <= $best_gain || $low - $gain < $floor || [balance_domain $net] ne $domain || [balance_below $net $unit]} {
                continue
            }
            set best $net
            set best_gain $gain
        }
        set note [format "clock balance: %s %d sinks %.3f to %.3f" [$unit getName] [llength $members] $low $high]
        if {$best ne ""} {
            puts "$note: late, to [$best getName], [format %.3f $best_gain] earlier by estimate"
            dict set taken $best 1
            dict set taken $current 1
            lassign [balance_subtree $best] - best_high - best_pins
            lappend moved [list $unit $input $current $high [lmap sink $members {lindex $sink 0}] [expr {max($best_high, $ceiling)}] $best_pins]
            $input disconnect
            $input connect $best
            incr moves
            incr balance_moved
        } else {
            puts "$note: late, no earlier net in reach"
        }
    }
    if {$moves} {
        balance_update
        set ::balance_ranges [dict create]
    }

    # The gain of a move is estimated without the load that the unit's wire adds to its new net, which can make
    # the unit and that net's other sinks later: such a move is taken back.
    set returned 0
    foreach entry $moved {
        lassign $entry unit input old high pins bound others
        lassign [balance_measure $pins] - new_high
        lassign [balance_measure $others] - others_high
        if {$new_high < $high && $others_high <= $bound} {
            continue
        }
        puts [format "clock balance: %s back on %s, latest %.3f after the move against %.3f, its new net's %.3f" \
            [$unit getName] [$old getName] $new_high $high $others_high]
        $input disconnect
        $input connect $old
        incr returned
        incr balance_moved -1
    }
    if {$returned} {
        balance_update
        set ::balance_ranges [dict create]
    }

    # Early bank gates: with balance_early_moves set, a gate whose registers all lie below the band's bottom by
    # more than balance_late moves to a later tree net of its domain within balance_reach um, the one that brings
    # its earliest register nearest the bottom with its latest at least 0.02 ns below the top, in place of a delay
    # cell behind it. It goes back where its earliest register then lies no later, its latest passes the top, or
    # its new net's other sinks pass the top.
    if {[info exists ::balance_early_moves] && $::balance_early_moves && $balance_reach > 0} {
        set early_moved {}
        foreach unit [dict keys $groups] {
            if {![balance_is_gate $unit] || [dict exists $taken [[balance_input $unit] getNet]]} {
                continue
            }
            set members [dict get $groups $unit]
            set low [tcl::mathfunc::min {*}[lmap sink $members {lindex $sink 1}]]
            set high [tcl::mathfunc::max {*}[lmap sink $members {lindex $sink 2}]]
            if {$low >= $floor - $balance_late} {
                continue
            }
            set input [balance_input $unit]
            set current [$input getNet]
            set domain [balance_domain $current]
            set input_arrival [balance_latency [get_pins [$unit getName]/[[$input getMTerm] getName]]]
            lassign [$unit getLocation] ux uy
            set best ""
            set best_low $low
            foreach entry $tree_nets {
                lassign $entry net arrival x y driver
                if {$net eq $current || [dict exists $taken $net] || [balance_loads $net] >= 8} {
                    continue
                }
                set distance [expr {(abs($x - $ux) + abs($y - $uy)) / double($balance_dbu)}]
                if {$distance > $balance_reach} {
                    continue
                }
                set gain [expr {$arrival + $distance * $balance_wire_delay - $input_arrival}]
                if {$gain <= 0 || $high + $gain > $ceiling - 0.02 || $low + $gain <= $best_low} {
                    continue
                }
                if {[balance_domain $net] ne $domain || [balance_below $net $unit]} {
                    continue
                }
                set best $net
                set best_low [expr {$low + $gain}]
            }
            set note [format "clock balance: %s %d sinks %.3f to %.3f" [$unit getName] [llength $members] $low $high]
            if {$best ne ""} {
                puts "$note: early, to [$best getName], [format %.3f [expr {$best_low - $low}]] later by estimate"
                dict set taken $best 1
                dict set taken $current 1
                lassign [balance_subtree $best] - best_high - best_pins
                lappend early_moved [list $unit $input $current $low [lmap sink $members {lindex $sink 0}] \
                    [expr {max($best_high, $ceiling)}] $best_pins]
                $input disconnect
                $input connect $best
                incr moves
                incr balance_moved
            }
        }
        if {[llength $early_moved]} {
            balance_update
            set ::balance_ranges [dict create]
            set returned 0
            foreach entry $early_moved {
                lassign $entry unit input old low pins bound others
                lassign [balance_measure $pins] new_low new_high
                lassign [balance_measure $others] - others_high
                if {$new_low > $low && $new_high <= $ceiling && $others_high <= $bound} {
                    continue
                }
                puts [format "clock balance: %s back on %s, earliest %.3f and latest %.3f after the move against %.3f, its new net's latest %.3f" \
                    [$unit getName] [$old getName] $new_low $new_high $low $others_high]
                $input disconnect
                $input connect $old
                incr returned
                incr balance_moved -1
            }
            if {$returned} {
                balance_update
            }
            # the subtrees below see the latencies after the moves
            set sinks [balance_sinks]
            balance_sink_map $sinks
        }
    }

    # early subtrees
    incr moves [balance_early $balance_root $floor $ceiling]
    incr balance_removed [balance_remove_dangling]
    puts "clock balance round $round: band [format %.3f $floor] to [format %.3f $ceiling], $moves subtrees moved, resized or delayed"
    if {![info exists ::balance_routed] || !$::balance_routed} {
        detailed_placement
    }
    balance_update
    if {$moves == 0} {
        break
    }
}
# on the tree stage's estimate, power back once the rounds are done, where balance_tree_recover_margin is set:
# the buffers ahead of the bank gates whose sinks lie inside the band by that margin take smaller sizes
if {(![info exists ::balance_routed] || !$::balance_routed) && [info exists ::balance_tree_recover_margin] && [info exists floor]} {
    set ::balance_domains [dict create]
    balance_sink_map [balance_sinks]
    set balance_recover_margin $balance_tree_recover_margin
    set balance_resize_cells $balance_delay_cells
    set balance_slew_limit $clock_size_slew
    balance_recover $balance_root $floor $ceiling
    unset balance_recover_margin
    detailed_placement
    balance_update
    puts "clock balance: $balance_recovered buffers ahead of the bank gates smaller for power"
}
set ::balance_domains [dict create]
set balance_spread [balance_summary "after $balance_moved moves, $balance_added delay cells, $balance_resized resized, $balance_upsized upsized, $balance_removed buffers removed" [balance_sinks]]
