name,figure,value
chip,bench_lag_cycles,8464
chip,bench_report_latency_cycles,7
chip,bench_track_cycles,43420
chip,cell_area_um2,930423
chip,core_area_um2,3.89454e+06
chip,die_area_um2,7.04372e+06
chip,excepted_endpoints,493
chip,exceptions,22
chip,hold_slack_ns,0.065568
chip,max_delays_ns,118.332
chip,period_ns,8.333
chip,power_mw,69.1551
chip,setup_slack_ns,0.198496
chip,synth_cells,44868
chip,timed_endpoints,34748
chip,wire_length_um,4.35704e+06
chip_eco,bench_lag_cycles,8464
chip_eco,bench_report_latency_cycles,7
chip_eco,bench_track_cycles,43420
chip_eco,cell_area_um2,894969
chip_eco,core_area_um2,3.89454e+06
chip_eco,die_area_um2,7.04372e+06
chip_eco,excepted_endpoints,438
chip_eco,exceptions,21
chip_eco,hold_slack_ns,0.065128
chip_eco,max_delays_ns,64.999
chip_eco,period_ns,8.333
chip_eco,power_mw,69.2986
chip_eco,setup_slack_ns,0.146448
chip_eco,synth_cells,43147
chip_eco,timed_endpoints,33125
chip_eco,wire_length_um,4.12427e+06
lane,bench_result_latency_cycles,3
lane,cell_area_um2,52920.6
lane,core_area_um2,80423.3
lane,die_area_um2,80423.3
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.051533
lane,period_ns,8.333
lane,power_mw,5.49488
lane,setup_slack_ns,2.52903
lane,synth_cells,1678
lane,timed_endpoints,3673
lane,wire_length_um,110220
lane_mended,bench_result_latency_cycles,3
lane_mended,cell_area_um2,52920.6
lane_mended,core_area_um2,80423.3
lane_mended,die_area_um2,80423.3
lane_mended,excepted_endpoints,0
lane_mended,exceptions,1
lane_mended,hold_slack_ns,0.051533
lane_mended,period_ns,8.333
lane_mended,power_mw,5.49488
lane_mended,setup_slack_ns,2.52903
lane_mended,synth_cells,1678
lane_mended,timed_endpoints,3673
lane_mended,wire_length_um,110220
