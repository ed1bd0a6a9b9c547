# Walk of clk_core's network at the chip level from the clock pad down: each cell with its parent on the clock
# path, depth from the pad (the pad 0), registers below (a lane counts as 600) and kind:
#   trunk   a cell ahead of every clock gate whose subtree holds more than ::trunk_registers registers, or
#           that drives a unit gate (the path that crosses the die to the units and lanes);
#   branch  any other cell ahead of every clock gate (it switches every cycle);
#   gate    a unit or bank clock gate, or the report clock's gate;
#   unit    a cell behind a unit gate and ahead of any bank gate (it switches while its unit is enabled);
#   leaf    a cell behind a bank gate (it switches while that gate is enabled).
# clock_tree_cells returns the rows, leaves first, each {instance cell parent depth registers kind}.

proc clock_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_tree_is_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
        || [string match sg13g2_dly* $master] || [string match sg13g2_*gcp_* $master]}
}

# registers below each clock cell, by depth-first walk; fills ::clock_tree_rows
proc clock_tree_walk {inst parent depth gated} {
    set net [clock_tree_output $inst]
    set master [[$inst getMaster] getName]
    set is_gate [string match sg13g2_*gcp_* $master]
    set registers 0
    set children {}
    set drives_unit_gate 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[clock_tree_is_cell $load] && ($pin eq "A" || $pin eq "CLK")} {
                if {[string match sg13g2_*gcp_* [[$load getMaster] getName]] && $pin ne "CLK"} {
                    continue
                }
                if {[string match *u_cg_* [$load getName]]} {
                    set drives_unit_gate 1
                }
                lappend children $load
            } elseif {[[$load getMaster] getName] eq "corr_lane"} {
                # a lane's registers lie inside it
                incr registers 600
            } elseif {$pin eq "CLK"} {
                incr registers
            }
        }
    }
    # gated: 0 ahead of every gate, 1 behind a unit gate (or the report clock's gate), 2 behind a bank gate
    set below_gated $gated
    if {$is_gate} {
        set below_gated [expr {[string match clockgate* [$inst getName]] ? 2 : max($gated, 1)}]
    }
    foreach child $children {
        incr registers [clock_tree_walk $child [$inst getName] [expr {$depth + 1}] $below_gated]
    }
    if {$depth == 0} {
        set kind trunk
    } elseif {$is_gate} {
        set kind gate
    } elseif {$gated == 2} {
        set kind leaf
    } elseif {$gated == 1} {
        set kind unit
    } elseif {$registers > $::trunk_registers || $drives_unit_gate} {
        set kind trunk
    } else {
        set kind branch
    }
    lappend ::clock_tree_rows [list [$inst getName] $master $parent $depth $registers $kind]
    return $registers
}

proc clock_tree_cells {} {
    if {![info exists ::trunk_registers]} {
        set ::trunk_registers 256
    }
    set ::clock_tree_rows {}
    clock_tree_walk [[ord::get_db_block] findInst u_pad_clk] "" 0 0
    return $::clock_tree_rows
}
