# The clock tree of clk_core at the chip level as the current parasitics give it: latency of every register
# clock pin by the gates above it (none, a bank gate, a unit gate or both), of the clock gates, the SRAMs and
# the lanes' clock pins, at the slow corner, derates as the constraints set them. The lanes' registers lie
# inside them; the own skew check of the routed chip reads them (flow/clock_skew.tcl).

# the clock gates above a register clock pin, nearest first; ::tree_depth counts every cell on the way
proc tree_gates_above {iterm} {
    set gates {}
    set ::tree_depth 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        incr ::tree_depth
        if {[string match sg13g2_*gcp_* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dly* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $gates
}

# with a file name, every register clock pin goes there too, with its class and latency
proc tree_report {{tsv ""}} {
    set block [ord::get_db_block]
    set half [expr {[lindex [[lindex [get_clocks clk_core] 0] waveform] 1] * 1e9}]
    # latencies count from the clock pad's pin, after the board's wire where the parasitics hold one
    set offset [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
    set classes [dict create]
    set depths [dict create]
    set rows {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [get_full_name $pin]
        # all_registers -clock also lists the registers behind the converter and SPI clock multiplexers
        if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} {
            continue
        }
        set arrival [expr {[get_property $pin arrival_max_rise] - $offset}]
        if {$arrival >= $half} {
            set arrival [expr {$arrival - $half}]
        }
        set ref [get_property [get_property $pin instance] ref_name]
        if {[string match RM_IHPSG13_* $ref]} {
            set class sram
        } elseif {[string match sg13g2_*gcp_* $ref]} {
            set class gate
        } elseif {$ref eq "corr_lane"} {
            set class "lane clock pin"
        } else {
            set gates [tree_gates_above [$block findITerm $name]]
            set unit [llength [lsearch -all -glob $gates *u_cg_*]]
            set bank [expr {[llength $gates] - $unit}]
            set class [expr {$bank && $unit ? "bank+unit" : $bank ? "bank" : $unit ? "unit" : "ungated"}]
            if {[get_property $pin arrival_max_rise] - $offset >= $half} {
                # the forwarded clock's falling-edge register, set against the report registers
                set class "forwarded clock"
            } else {
                dict lappend classes "every register" $arrival
                dict incr depths $::tree_depth
            }
        }
        dict lappend classes $class $arrival
        lappend rows "$name\t$class\t[format %.4f $arrival]"
    }
    if {$tsv ne ""} {
        set handle [open $tsv w]
        puts $handle [join $rows \n]
        close $handle
    }
    set cells [lsort -integer [dict keys $depths]]
    puts "clock tree of clk_core: clock cells (buffers, inverters, gates) from the clock pad to a register: [join [lmap depth $cells {format %d:%d $depth [dict get $depths $depth]}] {, }]"
    set buffers 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            incr gates
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                incr buffers
            }
        }
    }
    puts "clock tree of clk_core: $buffers buffers, inverters and delay cells on clock nets, $gates clock gates"
    puts [format "clock tree of clk_core: %-16s %6s %8s %8s %8s %8s" "clock pins" count min mean max spread]
    foreach class [lsort [dict keys $classes]] {
        set values [dict get $classes $class]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts [format "clock tree of clk_core: %-16s %6d %8.3f %8.3f %8.3f %8.3f" $class [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
