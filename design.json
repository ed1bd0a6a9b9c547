{
  "top": "merano_chip",
  "files": [
    "rtl/sync_bit.v",
    "rtl/sync_reset.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p.v",
    "rtl/clk_rst.v",
    "rtl/spi_slave.v",
    "rtl/spi_regs.v",
    "rtl/cnv_port.v",
    "rtl/hist_writer.v",
    "rtl/corr_sched.v",
    "rtl/doppler_table.v",
    "rtl/doppler_rot.v",
    "rtl/corr_lane.v",
    "rtl/det_cross_code.v",
    "rtl/det_meas_queue.v",
    "rtl/detector.v",
    "rtl/cordic_vector.v",
    "rtl/serial_mult.v",
    "rtl/isqrt.v",
    "rtl/meas_assoc.v",
    "rtl/trk_program.v",
    "rtl/trk_exp2.v",
    "rtl/trk_norm.v",
    "rtl/mac_engine.v",
    "rtl/trk_engine.v",
    "rtl/trk_sequencer.v",
    "rtl/imm_tracker.v",
    "rtl/rpt_port.v",
    "rtl/merano_core.v",
    "rtl/merano_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cnv_clk",
      "period_ns": 125.0,
      "target_ns": 125.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "merano_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/converter_driver.sv",
      "tb/report_monitor.sv",
      "tb/correlator_model.sv",
      "build/bench/merano_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/bench/cases",
      "+test=r1_bins,r3_crosscode +cases=build/bench/cases",
      "+test=r2_track,track_report_reset +seed=-734637747 +cases=build/bench/cases",
      "+test=r8_lastlag,lagmax,crosscode_lastlag,crosscode_groups,crosscode_dip +seed=-736605062 +cases=build/bench/cases",
      "+test=sidelobes,farcross +cases=build/bench/cases",
      "+test=errors,access_error +seed=-407131476 +cases=build/bench/cases",
      "+test=resets +cases=build/bench/cases",
      "+test=spi +cases=build/bench/cases",
      "+test=random_start +verilator+rand+reset+2 +cases=build/bench/cases",
      "+test=code_en_lanes,gate_tracker,gate_reports +seed=1665458338 +cases=build/bench/cases",
      "+test=code_en_ghost,track_update_reset +seed=1661050666 +cases=build/bench/cases",
      "+test=code_en_timing +cases=build/bench/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/merano.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "corr_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lag_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
