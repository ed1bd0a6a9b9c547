# Common clock path of the buses between differently gated units, on the flat design of flow/flat_design.tcl in
# func mode at the slow corner with the derates off: for the worst setup path of each bus, the launch and capture
# latencies and the latency of the clock path that both share, up to the last cell they have in common.

set mode func
set corner slow_1p08V_125C
set chip_signoff $::env(CHIP_SIGNOFF)
set lane_signoff $::env(LANE_SIGNOFF)
set lanes_expected $::env(LANES)
set stem $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

source flow/flat_design.tcl
unset_timing_derate

set registers [all_registers -cells]
# registers whose names start with one of the prefixes
proc cells_of {prefixes} {
    set found {}
    foreach cell $::registers {
        set name [get_full_name $cell]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $cell
                break
            }
        }
    }
    if {![llength $found]} {
        error "no registers start with $prefixes"
    }
    return $found
}

# the clock pins and arrival times of one side's clock path in a full_clock_expanded report
proc clock_sections {text} {
    set sections {}
    set current {}
    set inside 0
    foreach line [split $text \n] {
        if {[regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+clock \S+ \((rise|fall) edge\)} $line]} {
            set inside 1
            set current {}
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] (\S+) \((\S+)\)} $line -> time pin cell]} {
            lappend current [list $pin $time]
            if {[regexp {/(CLK|A_CLK)$} $pin]} {
                lappend sections $current
                set inside 0
            }
        }
    }
    return $sections
}

set buses [list \
    "history to rotator" {} {u_core.u_doppler_rot.} \
    "rotator to lane 0" {u_core.u_doppler_rot.} [list {u_core.g_lane[0].u_lane/}] \
    "lanes to detector" {u_core.g_lane} {u_core.u_detector.} \
    "detector to report station" {u_core.u_detector.} {u_core.u_rpt_port.}]

set report {}
lappend report "common clock path of the buses, func $corner, derates off, worst setup path of each (ns)"
lappend report [format "%-28s %8s %8s %8s %8s %7s  %s" bus slack launch capture common share "start, end"]
foreach {bus from to} $buses {
    if {$bus eq "history to rotator"} {
        # the history SRAMs launch the rotator's data
        set from_cells [get_cells {u_core.u_hist0.g_macro.u_macro u_core.u_hist1.g_macro.u_macro}]
    } else {
        set from_cells [cells_of $from]
    }
    set to_cells [cells_of $to]
    with_output_to_variable text {
        report_checks -path_delay max -from $from_cells -to $to_cells -format full_clock_expanded -digits 3
    }
    set sections [clock_sections $text]
    if {[llength $sections] < 2 || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
        error "no setup path read for $bus"
    }
    lassign $sections launch capture
    set common 0.0
    set last ""
    foreach step_launch [lrange $launch 0 end-1] step_capture [lrange $capture 0 end-1] {
        if {[lindex $step_launch 0] ne [lindex $step_capture 0]} {
            break
        }
        set common [lindex $step_launch 1]
        set last [lindex $step_launch 0]
    }
    set launch_latency [lindex $launch end 1]
    set capture_latency [lindex $capture end 1]
    set capture_latency [expr {$capture_latency - [lindex $capture 0 1] + [lindex $launch 0 1]}]
    lappend report [format "%-28s %8.3f %8.3f %8.3f %8.3f %6.0f%%  %s, %s (shared to %s)" $bus $slack $launch_latency \
        $capture_latency $common [expr {100.0 * $common / $launch_latency}] [lindex $launch end 0] [lindex $capture end 0] $last]
}

set handle [open $stem.rpt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
