# The core reset synchroniser's last register launches the recovery paths of every block reset, over the long
# buffer chains of the reset tree, so it is clocked with the mean register rather than at the band's top, as
# the tree left it: about 0.1 ns of recovery slack gained, within the skew band.
set register_latency [mean [lmap pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "name == CLK"] {
    if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk_core"} continue
    latency [get_full_name $pin]
}]]
collect_tree_nets
hang_clock_pin {u_core.u_clk_rst.u_sync_core.sync_q2$_DFF_PN0_/CLK} $register_latency

detailed_placement
estimate_parasitics -placement
