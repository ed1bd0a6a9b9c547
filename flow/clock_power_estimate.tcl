# Power of clk_core's network at the chip level on any stage's database, as sign-off's power check reads it:
# the typical corner and the activity of a sign-off run's workload (ACTIVITY, its activity/activity.tcl). A
# clock cell's pins take the activity of the nearest clock gate above it (its GCLK pin in that run), or of the
# clock pad, since the cells of a new tree have new names. PARASITICS is placement, global_route or a SPEF file.
# Writes every cell with its level (flow/clock_tree_walk.tcl), gate and power to TSV, and the sums by level.
set level chip
set lane_views $::env(LANE_VIEWS)
set corner typ_1p20V_25C
source flow/libraries.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/chip_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(PARASITICS)
    }
}

# the run's activities by pin, without its own setter, which names the timer's internal commands
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> pin density duty]} {
        set activity([string map {\\ {}} $pin]) [list $density $duty]
    }
}
close $handle
set period [get_property [get_clocks clk_core] period]
proc set_activity {pin values} {
    lassign $values density duty
    set_power_activity -pins $pin -activity [expr {$density * $::period * 1e-9}] -duty $duty
}

source flow/clock_tree_walk.tcl
set rows [clock_tree_cells]
set block [ord::get_db_block]
foreach row $rows {
    dict set parent_of [lindex $row 0] [lindex $row 2]
}
proc gate_above {name} {
    while {$name ne ""} {
        if {[string match sg13g2_*gcp_* [[[$::block findInst $name] getMaster] getName]]} {
            return $name
        }
        set name [dict get $::parent_of $name]
    }
    return ""
}

set out [open $::env(TSV) w]
puts $out [join {instance cell kind gate internal_w switching_w leakage_w total_w} \t]
set sums [dict create]
foreach row $rows {
    lassign $row name master parent depth registers kind
    set cell [get_cells $name]
    if {[string match sg13g2_*gcp_* $master]} {
        foreach pin [get_pins -of_objects $cell] {
            set key [string map {/ .} [get_full_name $pin]]
            if {[info exists activity($key)]} {
                set_activity $pin $activity($key)
            }
        }
    } elseif {![string match sg13g2_IOPad* $master]} {
        set gate [gate_above $parent]
        set values [expr {$gate eq "" ? $activity(clk) : $activity([string map {/ .} $gate].GCLK)}]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] in {input output}} {
                set_activity $pin $values
            }
        }
    }
    set power [sta::instance_power $cell [sta::cmd_scene]]
    puts $out [join [list $name $master $kind [gate_above $name] {*}$power] \t]
    dict incr count $kind
    dict set sums $kind [expr {[dict exists $sums $kind] ? [dict get $sums $kind] + [lindex $power 3] : [lindex $power 3]}]
}
close $out

set total 0.0
foreach kind {trunk branch gate unit leaf} {
    if {[dict exists $sums $kind]} {
        puts [format "clock power estimate: %-6s %5d cells %7.3f mW" $kind [dict get $count $kind] [expr {[dict get $sums $kind] * 1e3}]]
        set total [expr {$total + [dict get $sums $kind]}]
    }
}
puts [format "clock power estimate: clk_core %.3f mW on %s" [expr {$total * 1e3}] $::env(PARASITICS)]
