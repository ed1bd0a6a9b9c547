# the chip: irq takes the core reset at the root of the reset tree, before global routing
#
# irq is held low through the reset (irq_q & rst_n), so the core reset reaches the irq pad through one gate,
# and that output has one core period for the clock's insertion, the core's part and the pad's 4.5 ns into the
# board. The reset tree is built for its thousands of registers by design repair, which knows no timing, and
# in run chip_input_diodes the irq gate hung 6 buffers deep in it: setup repair at global route ended 0.52 ns
# short of its bound, and sign-off missed irq by 0.19 ns. Here each gate input in irq's fan-in cone that the
# reset reaches through buffers alone is moved onto the reset's own net, at the synchroniser's output, where
# repair at global route then sizes and buffers it as timing asks. Buffers pass the level unchanged, so the
# logic is the same.
set block [ord::get_db_block]
set root_inst [$block findInst u_core.u_clk_rst.u_sync_core.u_bypass]
if {$root_inst eq "NULL"} {
    error "irq reset tap: no reset synchroniser output u_core.u_clk_rst.u_sync_core.u_bypass"
}
set root_net [[$root_inst findITerm X] getNet]
set pad [$block findInst u_pad_irq]
if {$pad eq "NULL"} {
    error "irq reset tap: no pad u_pad_irq"
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the gate inputs of irq's cone, up to the registers, through combinational cells
set moved 0
set seen [dict create]
set todo [list [$pad findITerm c2p]]
while {[llength $todo]} {
    set todo [lassign $todo sink]
    set net [$sink getNet]
    if {$net eq "NULL" || $net eq $root_net} {
        continue
    }
    # does the reset reach this input through buffers alone?
    set hops 0
    set up $net
    while {1} {
        set driver [driver_of $up]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set up [[[$driver getInst] findITerm A] getNet]
        incr hops
        if {$up eq "NULL" || $up eq $root_net} {
            break
        }
    }
    if {$hops > 0 && $up eq $root_net} {
        puts "irq reset tap: [[$sink getInst] getName]/[[$sink getMTerm] getName] moved from $hops buffer(s) deep onto [$root_net getName]"
        $sink disconnect
        $sink connect $root_net
        incr moved
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend todo $iterm
        }
    }
}
puts "irq reset tap: $moved input(s) moved to the root of the reset tree, [dict size $seen] cells of irq's cone read"
