set level chip
set top merano_chip
set results $::env(RESULTS)
set lane_views $::env(LANE_VIEWS)
set sdc_func constraints/chip_func.sdc
set sdc_shift constraints/chip_shift.sdc

# die and core, derived in flow/README.rst; the core's corner lies on the 0.48 um site and 0.42 um track grid
set die_size 2654.0
set core_x 340.32
set core_y 340.20
set core_sites 4112
set core_rows 522
set utilization_limit 0.65

# pad ring: bond pads and seal ring outside the pads
set bond_pad bondpad_70x70
set pad_ring_offset 140.0
set pad_order(west) {
    cnv_ping cnv_frame cnv_iq cnv_chan_1 cnv_chan_0 iovdd_west
    cnv_data_11 cnv_data_10 cnv_data_9 cnv_data_8 cnv_data_7 cnv_data_6 vdd_west
    cnv_clk vss_west
    cnv_data_5 cnv_data_4 cnv_data_3 cnv_data_2 cnv_data_1 cnv_data_0 iovss_west
}
set pad_order(east) {
    rpt_data_0 rpt_data_1 rpt_data_2 rpt_data_3 rpt_data_4 rpt_data_5 iovdd_east
    rpt_data_6 rpt_data_7 rpt_data_8 vdd_east
    rpt_clk vss_east
    rpt_data_9 rpt_data_10 rpt_data_11 iovss_east
    rpt_data_12 rpt_data_13 rpt_data_14 rpt_data_15 rpt_valid
}
set pad_order(north) {iovdd_north test_mode vdd_north clk vss_north rst_n scan_en iovss_north}
set pad_order(south) {iovdd_south spi_sclk spi_cs_n vdd_south spi_mosi vss_south spi_miso irq iovss_south}

# macros: instance path, orientation and place, as the specification's floorplan table gives them
set macro_halo 10.0
set hist_channel 80.0
set tracker_channel 200.0
set macro_plan {
    u_hist0 MX south-west
    u_hist1 R0 above-u_hist0
    u_tmpl MX south-east
    u_trk0 R0 north-west
    u_trk1 R0 north-east
    u_cand R0 below-u_trk0
    u_peak R0 below-u_trk1
}

# lanes: two rows with the detector channel between them
set lane_west 300.00
set lane_gap 14.40
set lane_above_history 40.0
set detector_channel 80.0

# bank clock gates by enable group: at most 16 registers and 200 um a gate, at least the four-bit minimum. Each
# gate switches with its unit's clock, so fewer gates draw less; a gate of up to 32 registers left gates of very
# different loads in one unit, whose early ones took delay cells behind them past the buffer target. The history
# writer's and the converter port's gates keep at most 8: with more, the leaf buffers behind the weak gate cell
# lay late where the balancing could not bring them in
set bank_gate_bits 16
set bank_gate_unit_bits {u_core.u_hist_writer. 8 u_core.u_cnv_port. 8}
set bank_gate_span 200.0
set bank_gate_min_bits 4

# routing
set signal_layers Metal1-Metal5

# scan: chain i from cnv_data[i] to rpt_data[i]
set scan_chains 8
set dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

# placement
set place_density 0.60

# spare groups: five in a ring of 40 um around each of the busiest control units, and a 4 x 3 grid over the
# core, 27 groups of 17 cells, about 1% of the cells
set spare_units {u_core.u_spi_regs. u_core.u_corr_sched. u_core.u_rpt_port.}
set spare_groups_per_unit 5
set spare_ring 40.0
set spare_grid {4 3}

# registers in one lane's own chain, as the lane's placement counted them
set handle [open [file dirname $lane_views]/scan_length.txt]
set segment_length [string trim [read $handle]]
close $handle
