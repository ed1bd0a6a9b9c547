set mode $::env(MODE)
set corner $::env(CORNER)
set chip_signoff $::env(CHIP_SIGNOFF)
set lane_signoff $::env(LANE_SIGNOFF)
set lanes_expected $::env(LANES)
set stem $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# setup is judged at the slow corner, hold at the slow and the fast one
set judged [dict create max [expr {$corner eq "slow_1p08V_125C"}] min [expr {$corner in {slow_1p08V_125C fast_1p32V_m40C}}]]

set files [list $chip_signoff/layout/final.v $lane_signoff/layout/final.v $chip_signoff/parasitics/$corner.spef \
    $lane_signoff/parasitics/$corner.spef $lane_signoff/report.json constraints/chip_$mode.sdc]
foreach file $files {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

source flow/flat_design.tcl

# only the bond wires of ports, pad pins, tie cells and loadless drivers may lack parasitics
set annotation $stem.annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set section ""
set names [dict create unannotated {} partial {}]
set counts [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
        set section [expr {$partly eq "" ? "unannotated" : "partial"}]
        dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend names $section $name
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in $annotation: $line"
    }
}
close $handle
foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $names $section]]} {
        error "annotation report $annotation not read in full"
    }
}
set bad_drivers [dict get $names partial]
foreach name [dict get $names unannotated] {
    if {[llength [get_ports -quiet $name]]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "no pin $name of $annotation in the design"
    }
    set cell [get_property [get_property $pin instance] ref_name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {!([string match sg13g2_IOPad* $cell] || [string match sg13g2_tie* $cell] || ![llength $loads])} {
        lappend bad_drivers $name
    }
}

# checks of one side: worst slack per endpoint, over every path group
proc endpoints {side} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    if {![dict size $worst]} {
        error "no $side paths found"
    }
    return [lsort -real -index {1 0} -stride 2 $worst]
}

proc worst_slack {side args} {
    set slacks [lmap end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {get_property $end slack}]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set report {}
set verdict {}
lappend report "$mode $corner" ""
lappend report "parasitics: [dict get $counts unannotated] drivers have none (ports, pad pins, tie cells and drivers without loads\
    are let pass), [dict get $counts partial] have them in part" ""

# whole chip
foreach {side word} {max setup min hold} {
    set ends [endpoints $side]
    set failing 0
    set total 0.0
    foreach {pin values} $ends {
        set slack [lindex $values 0]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    set wns [lindex $ends 1 0]
    set bar [expr {[dict get $judged $side] ? "judged" : "reported only"}]
    lappend report [format "%-5s WNS %8.3f ns  TNS %9.3f ns  failing endpoints %d of %d  (%s)" \
        $word $wns $total $failing [expr {[llength $ends] / 2}] $bar]
    foreach {pin values} [lrange $ends 0 9] {
        lappend report [format "        %8.3f  %s  from %s" [lindex $values 0] $pin [lindex $values 1]]
    }
    lappend report ""
    if {[dict get $judged $side] && $failing} {
        lappend verdict [format "%s WNS %.3f ns, failing endpoints %d" $word $wns $failing]
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $stem.$word.rpt
}

# each lane against the lane's own sign-off
set handle [open $lane_signoff/report.json]
set lane_report [read $handle]
close $handle
proc figure {name} {
    if {![regexp "\"$name\": (-?\[0-9.eE+-\]+)" $::lane_report -> value]} {
        error "no figure $name in the lane's report.json"
    }
    return $value
}
set own_setup [figure setup_slack_${mode}_${corner}_ns]
set own_hold [figure hold_slack_${mode}_${corner}_ns]

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}
lappend report "worst flat slack of paths inside, into and out of each lane, and the lane's own sign-off (ns)"
lappend report [format "%-26s %8s %8s %8s %8s %8s %8s %8s %8s" lane setup into "out of" own hold into "out of" own]
foreach lane $lanes {
    set escaped [escape $lane]
    set cells [dict values [dict filter $registers script {name cell} {expr {[string first $lane/ $name] == 0}}]]
    if {![llength $cells]} {
        error "no registers found in $lane"
    }
    set inputs [get_pins -filter "direction == input" $escaped/*]
    set outputs [get_pins -filter "direction == output" $escaped/*]
    set row [list $lane]
    foreach side {max min} own [list $own_setup $own_hold] {
        foreach scope [list [list -from $cells -to $cells] [list -through $inputs] [list -through $outputs]] {
            set slack [worst_slack $side {*}$scope]
            if {$slack eq ""} {
                error "no $side paths $scope of $lane"
            }
            lappend row [format %.3f $slack]
        }
        lappend row [format %.3f $own]
    }
    lappend report [format "%-26s %8s %8s %8s %8s %8s %8s %8s %8s" {*}$row]
}
lappend report ""

# clock arrival at the registers on the lanes' chain and result ports
proc clock_pins {pins} {
    set found [dict create]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] $pin
        } elseif {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            foreach clock [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
                dict set found [get_full_name $clock] $clock
            }
        }
    }
    return $found
}

proc arrivals {label found} {
    if {![dict size $found]} {
        error "no registers for $label"
    }
    set late [lmap pin [dict values $found] {get_property $pin arrival_max_rise}]
    set mean [expr {[::tcl::mathop::+ {*}$late] / double([llength $late])}]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    lappend ::report [format "  %-36s %5d %8.3f %8.3f %8.3f %8.3f" $label [llength $late] $low $mean $high [expr {$high - $low}]]
    return $mean
}

if {$mode eq "func"} {
    set own_arrival [figure clock_arrival_clk_core_${mode}_${corner}_ns]
    lappend report "clock arrival at the registers on the lanes' ports, late, derated, without CRPR (ns)"
    lappend report [format "  %-36s %5s %8s %8s %8s %8s" registers count min mean max spread]
    set inside [dict create]
    set outside [dict create]
    foreach lane $lanes {
        set escaped [escape $lane]
        set inputs [get_pins "$escaped/smp_in[*] $escaped/tpl_in[*] $escaped/ctl_in[*]"]
        set outputs [get_pins "$escaped/res_out[*] $escaped/res_valid"]
        set capture [clock_pins [get_fanout -from $inputs -endpoints_only]]
        set launch [clock_pins [get_fanin -to $outputs -startpoints_only]]
        set feeders [clock_pins [get_fanin -to $inputs -startpoints_only]]
        set readers [clock_pins [get_fanout -from $outputs -endpoints_only]]
        set clock_pin [get_property [get_pins $escaped/clk] arrival_max_rise]
        lappend report [format "%s, clock pin at %.3f" $lane $clock_pin]
        set capture_mean [arrivals "in the lane, on smp/tpl/ctl_in" $capture]
        set launch_mean [arrivals "in the lane, on res_out/res_valid" $launch]
        set feeder_mean [arrivals "driving smp/tpl/ctl_in" $feeders]
        set reader_mean [arrivals "reading res_out/res_valid" $readers]
        lappend report [format "  mean insertion from the lane's clock pin %.3f, own sign-off %.3f" \
            [expr {$capture_mean - $clock_pin}] $own_arrival]
        lappend report [format "  mean capture after launch %.3f into the lane, %.3f out of it" \
            [expr {$capture_mean - $feeder_mean}] [expr {$reader_mean - $launch_mean}]]
        set inside [dict merge $inside $capture $launch]
        set outside [dict merge $outside $feeders $readers]
    }
    lappend report "every lane"
    arrivals "in the lanes, on these ports" $inside
    arrivals "driving or reading these ports" $outside
    lappend report ""
}

# verdict
if {[llength $bad_drivers]} {
    lappend verdict "[llength $bad_drivers] drivers without parasitics, first [lindex $bad_drivers 0]"
}
if {[llength $verdict]} {
    lappend report "FAIL $mode $corner: [join $verdict {, }]"
} else {
    lappend report "PASS $mode $corner"
}

set handle [open $stem.partial w]
puts $handle [join $report \n]
close $handle
file rename -force $stem.partial $stem.rpt
puts [join $report \n]
if {[llength $verdict]} {
    exit 1
}
