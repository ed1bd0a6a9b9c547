source flow/lane_settings.tcl
source flow/libraries.tcl
read_verilog $results/synth.v
link_design $top
read_sdc $sdc_func
source $platform/setRC.tcl

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site CoreSite
source flow/tracks.tcl
set_routing_layers -signal $signal_layers
source flow/pins.tcl

set scan_enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
source flow/scan_swap.tcl

# one tie cell for each tied pin, so that no tie net spans the block
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
