# After the tree: the SRAMs and the forwarded clock's register are clocked with the registers they talk to.
# The tree builder balances an SRAM's clock pin against the median register, while its readers lie at the end of
# shallower branches, so a read lost up to 0.4 ns. Each such pin gets a buffer of its own, placed beside it and
# hung on the tree net whose arrival makes the pin's latency that of its registers.
set block [ord::get_db_block]
set clock_buffer sg13g2_buf_8
set buffer_delay 0.12
set wire_delay_per_um 0.0002

# latency of a clock pin at the slow corner: of a rise at the pin, or of the transition that the clock's
# falling edge brings there
set falling_edge [expr {[lindex [[lindex [get_clocks clk_core] 0] waveform] 1] * 1e9}]
proc latency {pin {transition rise} {edge rise}} {
    set arrival [get_property [get_pins $pin] arrival_max_$transition]
    expr {$edge eq "fall" ? $arrival - $::falling_edge : $arrival}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# earliest latency of the registers that read the given outputs
proc reader_latency {outputs} {
    set latencies {}
    foreach cell [get_fanout -from [get_pins $outputs] -endpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {[llength [get_pins -quiet $name/CLK]]} {
            lappend latencies [latency $name/CLK]
        }
    }
    tcl::mathfunc::min {*}$latencies
}

# true if the clock reaches the net through buffers and an even number of inverters from the clock pad
proc in_phase {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match "sg13g2_IOPad*" [$master getName]]} {
            return [expr {$inverted % 2 == 0}]
        }
        if {[string match "sg13g2_inv_*" [$master getName]]} {
            incr inverted
        } elseif {![string match "sg13g2_buf_*" [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# tree nets by the arrival at their driver's output
proc collect_tree_nets {} {
    set ::tree_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "clkbuf_*" [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8 || ![in_phase $net]} {
            continue
        }

        # a net that clocks a lane or an SRAM takes no hung pin: the balancing holds a net with a hung pin as it
        # is, and could then no longer move the lane on it
        set clocks_block 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set clocks_block 1
            }
        }
        if {$clocks_block} {
            continue
        }
        lappend ::tree_nets [list $net [latency [$inst getName]/[[$output getMTerm] getName]] [$inst getLocation]]
    }
}
collect_tree_nets

# the nearest tree net, of those not yet tried and with a load to spare, whose arrival with the new buffer comes
# within 30 ps of the target
set max_fanout 8
proc nearest_tree_net {x y target tried} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach entry $::tree_nets {
        lassign $entry net arrival location
        if {[dict exists $tried $net]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= $::max_fanout} {
            continue
        }
        lassign $location net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        set error [expr {abs($arrival + $distance * $::wire_delay_per_um + $::buffer_delay - $target)}]
        set cost [expr {$error < 0.03 ? $distance : 1e6 + $error}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# A buffer of the pin's own beside it, fed from the tree. The wire's delay is only estimated and the clock pad
# is slower to fall than to rise, so the choice is made again against the measured latency, and the best of
# up to six tree nets is kept.
proc hang_clock_pin {pin_name target {transition rise} {edge rise}} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - x y
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {[[$inst getMaster] isBlock]} {
        set keepout [expr {int(12.0 * $dbu)}]
        if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
            set y [expr {[$box yMin] - $keepout}]
        } else {
            set y [expr {[$box yMax] + $keepout}]
        }
    }

    # instance and net get names of their own, since the sign-off's SPEF reader confused the two where they matched
    set name [string map {/ _ . _ \\ "" \[ _ \] _ $ _} $pin_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] clkbuf_hang_$name]
    set net [odb::dbNet_create $block clknet_hang_$name]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set input [$buffer findITerm A]
    set aim $target
    set tried {}
    for {set round 1} {$round <= 6} {incr round} {
        set tree_net [nearest_tree_net $x $y $aim $tried]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tree_net
        estimate_parasitics -placement
        set reached [latency $pin_name $transition $edge]
        dict set tried $tree_net $reached
        if {abs($reached - $target) < 0.04} {
            break
        }
        set aim [expr {$aim - ($reached - $target)}]
    }
    set best [lindex [lsort -real -index 1 [lmap {tree_net reached} $tried { list $tree_net [expr {abs($reached - $target)}] }]] 0 0]
    $input disconnect
    $input connect $best
    puts "clock pin $pin_name: target [format %.3f $target], [format %.3f [dict get $tried $best]] on [$best getName] after [dict size $tried] tries"
}

# SRAMs: 0.3 ns ahead of the earliest register that reads them. A read leaves about 1.3 ns for wire and logic
# after the SRAM's 6.8 ns access at the slow corner, while writes have 3.8 ns and more to spare, and an early
# SRAM clock also eases hold at its inputs.
set sram_clock_lead 0.3
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "RM_IHPSG13_*" $master]} {
        continue
    }
    set name [$inst getName]
    hang_clock_pin $name/A_CLK [expr {[reader_latency $name/A_DOUT*] - $sram_clock_lead}]
}

# forwarded clock: its falling-edge register rises with the report registers, so that rpt_clk follows the data
# at the pads by the specified 1.5 core periods; the inverter ahead of its clock pin is the pin that moves
set report_latency [mean [lmap pin [get_pins -of_objects [get_cells u_core.u_rpt_port.rpt_*] -filter "name == CLK"] { latency [get_full_name $pin] }]]
set rpt_clk_pin {u_core.u_clk_rst.rpt_clk_q$_DFF_NN0_/CLK}
set rpt_clk_inverter [[[[$block findITerm $rpt_clk_pin] getNet] getFirstOutput] getInst]
set inverter_delay [expr {[latency $rpt_clk_pin rise fall] - [latency [$rpt_clk_inverter getName]/A fall fall]}]
hang_clock_pin [$rpt_clk_inverter getName]/A [expr {$report_latency - $inverter_delay}] fall fall

detailed_placement
estimate_parasitics -placement
puts "report registers [format %.3f $report_latency], forwarded clock register [format %.3f [latency $rpt_clk_pin rise fall]]"
