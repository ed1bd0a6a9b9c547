source flow/chip_settings.tcl
source flow/chip_backend.tcl
source flow/corners.tcl
# Timing of the chip with its spare patch, one session a mode, on the extraction at sign-off's spread. The
# patch may add no cell, so a hold miss in shift mode could only be mended with the spare groups' buffers and
# delay cells; the stage fails on a miss on a path through the patch instead of repairing it by any other
# means. The func session writes the final database, which is the routed patch unchanged.
set mode $::env(MODE)
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
source flow/rc.tcl

foreach {corner rules} [list slow_1p08V_125C $rules_late fast_1p32V_m40C $rules_early] {
    set file $results/spare_${mode}_$corner.spef
    extract_for_spef $rules
    write_spef $file
    exec python3 flow/spef_without_ports.py $file $file.pins
    read_spef -corner $corner $file.pins
    file delete $file $file.pins
}

# the patch's gates, by the spares that the routed stage wired
set block [ord::get_db_block]
set outputs {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set report [open $results/6_spare_timing_$mode.rpt w]
set worst_setup 1e9
set worst_hold 1e9
foreach pin $outputs {
    foreach {delay name} {max setup min hold} {
        set path ""
        foreach candidate [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 20 -sort_by_slack] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            puts $report "$mode $name $pin unconstrained"
            continue
        }
        set slack [get_property $path slack]
        puts $report [format "%s %s %s %.3f %s -> %s" $mode $name $pin $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$name eq "setup"} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
}
puts $report [format "%s patch worst setup %.3f hold %.3f" $mode $worst_setup $worst_hold]
puts $report [format "%s chip worst setup %.3f hold %.3f" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
puts [exec cat $results/6_spare_timing_$mode.rpt]

report_checks -path_delay max -through [get_pins $outputs] -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
    > $results/6_spare_timing_${mode}_paths.rpt
report_checks -path_delay min -through [get_pins $outputs] -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
    >> $results/6_spare_timing_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
    > $results/6_spare_timing_${mode}_chip.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 \
    >> $results/6_spare_timing_${mode}_chip.rpt

# the floors of the design's sign-off slack
if {$worst_setup < 0.127 || $worst_hold < 0.051} {
    error "spare timing: a path through the patch misses in $mode mode (setup $worst_setup, hold $worst_hold)"
}

if {$mode eq "func"} {
    write_db $results/final.odb
    write_def $results/final.def
    write_verilog $results/final.v
}
