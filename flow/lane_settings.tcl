set level lane
set top corr_lane
set results $::env(RESULTS)
set sdc_func constraints/lane_func.sdc
set sdc_shift constraints/lane_shift.sdc

# floorplan: 75 rows of 591 sites, no core margin
set die_width 283.68
set die_height 283.50
set utilization_limit 0.65

# routing
set signal_layers Metal2-Metal4
set supply_pin_layer TopMetal1

# pins, in order along each edge (west and east bottom to top, north and south left to right)
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set pin_layer(north) Metal4
set pin_layer(south) Metal4
set pin_pitch(west) 2.10
set pin_pitch(east) 2.10
set pin_pitch(north) 1.44
set pin_pitch(south) 4.80
set pin_buses(west) {smp_in tpl_in ctl_in}
set pin_buses(east) {smp_out tpl_out ctl_out}
set pin_buses(north) {res_out res_valid}
set pin_buses(south) {test_mode rst_n scan_en scan_in clk clk_en scan_out}

# scan
set scan_chains 1
set scan_enable_port scan_en
set segment_length 0

# placement
set place_density 0.75
set dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
