# Register clock skew of clk_core across both levels: the flat design of flow/flat_design.tcl (the chip's and
# every lane's routed netlist with sign-off's parasitics) in func mode at the slow corner, derates off. Every
# register clock pin that clk_core reaches counts, the lanes' registers included; the SRAMs' clock pins and the
# clock gates are listed apart, because their arrival is set for their paths. Fails above LIMIT ns.
#
# PROBE_PIN and PROBE_DELAY (ns) add a wire delay ahead of one register's clock pin, to see the check fail on a
# bad input.
set mode func
set corner slow_1p08V_125C
set chip_signoff $::env(CHIP_SIGNOFF)
set lane_signoff $::env(LANE_SIGNOFF)
set lanes_expected $::env(LANES)
set limit $::env(LIMIT)
set stem $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach file [list $chip_signoff/layout/final.v $lane_signoff/layout/final.v $chip_signoff/parasitics/$corner.spef \
        $lane_signoff/parasitics/$corner.spef constraints/chip_$mode.sdc] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

source flow/flat_design.tcl

# derates off: the skew of the built tree, not of the margins that the timing checks add
unset_timing_derate

set probe ""
if {[info exists ::env(PROBE_PIN)] && $::env(PROBE_PIN) ne ""} {
    set pin [get_pins -quiet $::env(PROBE_PIN)]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $pin] != 1 || [llength $driver] != 1} {
        error "no clock pin $::env(PROBE_PIN) with one driver for the probe"
    }
    set_assigned_delay -net -from $driver -to $pin $::env(PROBE_DELAY)
    set probe "probe: $::env(PROBE_DELAY) ns of wire from [get_full_name $driver] to $::env(PROBE_PIN)"
}

set clock [get_clocks clk_core]
set period [get_property $clock period]
set half [expr {$period / 2.0}]

# the gates on the way from a clock pin back to the clock's source, nearest first
set gates_of_net [dict create]
proc driver_of {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}
proc gates_above {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    set key [get_full_name $net]
    if {[dict exists $::gates_of_net $key]} {
        return [dict get $::gates_of_net $key]
    }
    set gates {}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set cell [get_property $driver instance]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_*gcp_* $ref]} {
            set gates [concat [list [get_full_name $cell]] [gates_above [get_pins [get_full_name $cell]/CLK]]]
        } elseif {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref] || [string match sg13g2_dly* $ref]} {
            set gates [gates_above [get_pins [get_full_name $cell]/A]]
        }
    }
    dict set ::gates_of_net $key $gates
    return $gates
}

# latency of a clock pin: the arrival of its active edge after the clock's edge that brings it
proc latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
        return ""
    }
    if {$arrival >= $::half} {
        set arrival [expr {$arrival - $::half}]
    }
    return $arrival
}

set classes [dict create]
set pins_of [dict create]
set untimed {}
set other_clocks [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    # all_registers -clock also lists the registers behind the converter and SPI clock multiplexers, which
    # the case analysis of func mode clocks by their own clocks
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne "clk_core"} {
        dict incr other_clocks $clocks
        continue
    }
    set cell [get_property $pin instance]
    set ref [get_property $cell ref_name]
    set value [latency $pin]
    if {$value eq ""} {
        lappend untimed $name
        continue
    }
    set lane ""
    foreach candidate $lanes {
        if {[string first $candidate/ $name] == 0} {
            set lane $candidate
        }
    }
    if {[string match RM_IHPSG13_* $ref]} {
        set class sram
    } elseif {[string match sg13g2_*gcp_* $ref]} {
        set class gate
    } else {
        set gates [gates_above $pin]
        set unit [llength [lsearch -all -glob $gates *u_cg_*]]
        set bank [expr {[llength $gates] - $unit}]
        if {$lane ne ""} {
            set class "[string map {u_core. {}} $lane] [expr {[llength $gates] ? {gated} : {ungated}}]"
        } else {
            set class [expr {$bank && $unit ? "bank+unit" : $bank ? "bank" : $unit ? "unit" : "ungated"}]
        }
    }
    dict lappend classes $class $value
    dict lappend pins_of $class [list $value $name]
}
if {[llength $untimed]} {
    error "[llength $untimed] clock pins of clk_core have no arrival, first [lindex $untimed 0]"
}

proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set report {}
lappend report "clock skew of clk_core, func $corner, derates off, routed netlists of both levels with sign-off's parasitics"
if {$probe ne ""} {
    lappend report $probe
}
foreach clocks [lsort [dict keys $other_clocks]] {
    lappend report "left out: [dict get $other_clocks $clocks] register clock pins clocked by [expr {$clocks eq {} ? {no clock} : $clocks}]"
}
lappend report ""
lappend report [format "%-30s %6s %8s %8s %8s %8s" "clock pins" count min mean max spread]
set registers {}
set register_pins {}
foreach class [lsort [dict keys $classes]] {
    lappend report [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" $class {*}[stats [dict get $classes $class]]]
    if {$class ni {sram gate}} {
        set registers [concat $registers [dict get $classes $class]]
        set register_pins [concat $register_pins [dict get $pins_of $class]]
    }
}
if {![llength $registers]} {
    error "no register clock pins of clk_core found"
}
lassign [stats $registers] count low mean high spread
lappend report [format "%-30s %6d %8.3f %8.3f %8.3f %8.3f" "every register" $count $low $mean $high $spread]
lappend report ""
set sorted [lsort -real -index 0 $register_pins]
lappend report "earliest registers"
foreach entry [lrange $sorted 0 4] {
    lappend report [format "  %8.3f  %s" {*}$entry]
}
lappend report "latest registers"
foreach entry [lrange $sorted end-4 end] {
    lappend report [format "  %8.3f  %s" {*}$entry]
}
if {[dict exists $pins_of sram]} {
    lappend report "SRAM clock pins (listed apart)"
    foreach entry [lsort -real -index 0 [dict get $pins_of sram]] {
        lappend report [format "  %8.3f  %s" {*}$entry]
    }
}
lappend report ""
if {$spread > $limit} {
    lappend report [format "FAIL register skew %.3f ns over %d registers, above %.3f ns" $spread $count $limit]
} else {
    lappend report [format "PASS register skew %.3f ns over %d registers, at most %.3f ns" $spread $count $limit]
}

# every clock pin with its class and latency, for histograms and the common-path work
set handle [open $stem.tsv w]
foreach class [lsort [dict keys $pins_of]] {
    foreach entry [dict get $pins_of $class] {
        puts $handle "[lindex $entry 1]\t$class\t[format %.4f [lindex $entry 0]]"
    }
}
close $handle

set handle [open $stem.partial w]
puts $handle [join $report \n]
close $handle
file rename -force $stem.partial $stem.rpt
puts [join $report \n]
if {$spread > $limit} {
    exit 1
}
