rtl/sync_bit.v
rtl/sync_reset.v
rtl/clock_mux.v
rtl/clock_gate.v
rtl/sram_1p.v
rtl/clk_rst.v
rtl/spi_slave.v
rtl/spi_regs.v
rtl/cnv_port.v
rtl/hist_writer.v
rtl/corr_sched.v
rtl/doppler_table.v
rtl/doppler_rot.v
rtl/corr_lane.v
rtl/det_cross_code.v
rtl/det_meas_queue.v
rtl/detector.v
rtl/cordic_vector.v
rtl/serial_mult.v
rtl/isqrt.v
rtl/meas_assoc.v
rtl/trk_program.v
rtl/trk_exp2.v
rtl/trk_norm.v
rtl/mac_engine.v
rtl/trk_engine.v
rtl/trk_sequencer.v
rtl/imm_tracker.v
rtl/rpt_port.v
rtl/merano_core.v
rtl/merano_chip.v
