# timing views of the lane, one corner a session; the slow session also writes the abstract.
# STAGE names the database: the placed lane (3_place) before routing, the routed one (final) after it
set corner $::env(CORNER)
source flow/lane_settings.tcl
source flow/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $results/$stage.odb
set ::lane_views 1
source flow/rc.tcl
if {$stage eq "3_place"} {
    read_sdc $sdc_func
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    extract_for_timer [dict get $corner_rules $corner]
}

file mkdir $results/views
write_timing_model -library_name corr_lane_$corner -cell_name corr_lane $results/views/corr_lane_$corner.lib
if {$corner eq "slow_1p08V_125C" && $stage eq "3_place"} {
    write_abstract_lef $results/views/corr_lane.lef
} elseif {$corner eq "slow_1p08V_125C"} {
    source flow/lane_abstract.tcl
}
