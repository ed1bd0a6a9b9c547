source flow/chip_settings.tcl
source flow/libraries.tcl
read_verilog $results/synth.v
link_design $top
read_sdc $sdc_func
source $platform/setRC.tcl

set core_right [expr {$core_x + $core_sites * 0.48}]
set core_top [expr {$core_y + $core_rows * 3.78}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] -core_area [list $core_x $core_y $core_right $core_top] -site CoreSite
source flow/tracks.tcl
set_routing_layers -signal $signal_layers

source flow/pad_ring.tcl
source flow/macros.tcl

set block [ord::get_db_block]
set scan_enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
source flow/scan_swap.tcl
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
