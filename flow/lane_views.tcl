# timing views of the placed lane, one corner a session; the slow session also writes the abstract
set corner $::env(CORNER)
source flow/lane_settings.tcl
source flow/libraries.tcl
read_db $results/3_place.odb
set ::lane_views 1
read_sdc $sdc_func
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name corr_lane_$corner -cell_name corr_lane $results/views/corr_lane_$corner.lib
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef $results/views/corr_lane.lef
}
