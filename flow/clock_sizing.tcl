# Tree sized by level, run on the built tree of clk_core before the pins are hung and the tree is balanced.
#
# Sign-off's clock power of release 2.1 lies in the cells that switch every cycle or while their unit is
# enabled: 170 branch cells ahead of every gate drew 3.82 mW and 329 cells behind the unit gates 3.89 mW, almost
# all sg13g2_buf_16, while the 1,170 leaves behind the bank gates drew 0.23 mW (runs/release_2.2.rst). A cell's
# internal power follows its size, and the loads of these cells need far less than a buf_16.
#
# 1. A bank gate with two levels of buffers behind it drives the lower level itself, where that level has at
#    most eight cells within clock_collapse_reach um of the gate: one level of leaf cells behind a gate, the
#    upper level's buffers removed. A gate has one drive strength, and a first try without the reach left one
#    driving 456 um of wire at 0.69 ns of slew.
# 2. Every tree buffer below the trunk gets the smallest of clock_size_cells that keeps the slew at each of its
#    loads within clock_size_slew (slow corner, placement estimate), from the root down, a level at a time: all
#    undecided cells of a level are set to one size, the estimate is made once, and each cell whose loads meet
#    the aim keeps that size. The aim is sign-off's 150 ps at the typical corner at the routed load: the slow
#    corner reads these buffers' output slew 1.53 times the typical one, and routed clock nets carried up to 1.4
#    times the estimate, so 150 ps x 1.53 / 1.4 = 164 ps, of which clock_size_slew keeps 0.150 ns.
#    The trunk (flow/clock_tree_walk.tcl: ahead of every gate and over trunk_registers registers, or driving a
#    unit gate) keeps the tree builder's cells.
# Expects propagated clocks and the placement estimate.

source flow/clock_tree_walk.tcl
set sizing_block [ord::get_db_block]

proc sizing_output_net {inst} {
    clock_tree_output $inst
}

# 1. one level of leaf cells behind each bank gate
set collapsed 0
set bank_gates {}
foreach inst [$sizing_block getInsts] {
    if {[string match clockgate* [$inst getName]] && [string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
        lappend bank_gates $inst
    }
}
foreach inst $bank_gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set middle {}
    set lower {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {![string match clkbuf_* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
            set plain 0
            break
        }
        lappend middle $load
        foreach sub [[[$load findITerm X] getNet] getITerms] {
            if {![$sub isInputSignal]} {
                continue
            }
            set cell [$sub getInst]
            if {![string match clkbuf_* [$cell getName]] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                set plain 0
                break
            }
            lappend lower $sub
        }
    }
    if {!$plain || ![llength $lower] || [llength $lower] > 8} {
        continue
    }
    # the gate's single drive strength reaches its leaf cells only nearby
    lassign [$inst getLocation] gx gy
    set far 0
    foreach sub $lower {
        lassign [[$sub getInst] getLocation] lx ly
        if {(abs($lx - $gx) + abs($ly - $gy)) / double([$sizing_block getDbUnitsPerMicron]) > $clock_collapse_reach} {
            set far 1
        }
    }
    if {$far} {
        continue
    }
    foreach sub $lower {
        $sub disconnect
        $sub connect $net
    }
    foreach buffer $middle {
        set old [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
    }
    incr collapsed
}
puts "clock sizing: $collapsed bank gates now drive their leaf cells themselves"

# 2. sizes from the root down
estimate_parasitics -placement
set sizes {}
set by_depth [dict create]
foreach row [clock_tree_cells] {
    lassign $row name master parent depth registers kind
    if {$kind eq "trunk" || $kind eq "gate" || ![string match clkbuf_* $name] || ![string match sg13g2_buf_* $master]} {
        continue
    }
    dict lappend by_depth $depth $name
}

# worst slew at the loads of a cell's output, slow corner, rise and fall
proc sizing_worst_slew {name} {
    set worst 0.0
    set net [sizing_output_net [$::sizing_block findInst $name]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set counts [dict create]
foreach depth [lsort -integer [dict keys $by_depth]] {
    set open [dict get $by_depth $depth]
    foreach cell $clock_size_cells {
        if {![llength $open]} {
            break
        }
        set master [[ord::get_db] findMaster $cell]
        foreach name $open {
            [$sizing_block findInst $name] swapMaster $master
        }
        estimate_parasitics -placement
        set still {}
        foreach name $open {
            if {$cell ne [lindex $clock_size_cells end] && [sizing_worst_slew $name] > $clock_size_slew} {
                lappend still $name
            } else {
                dict incr counts $cell
            }
        }
        set open $still
    }
    puts "clock sizing: depth $depth, [llength [dict get $by_depth $depth]] cells sized"
}
estimate_parasitics -placement
puts "clock sizing: [join [lmap cell $clock_size_cells {format "%s %d" $cell [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]}] {, }]"
