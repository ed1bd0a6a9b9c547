name,figure,value
chip,bench_lag_cycles,8464
chip,bench_report_latency_cycles,7
chip,bench_track_cycles,43420
chip,cell_area_um2,915766
chip,core_area_um2,3.95111e+06
chip,die_area_um2,7.11822e+06
chip,excepted_endpoints,1092
chip,exceptions,21
chip,hold_slack_ns,0.058967
chip,max_delays_ns,64.999
chip,period_ns,8.333
chip,power_mw,102.216
chip,setup_slack_ns,0.215781
chip,synth_cells,51493
chip,timed_endpoints,31171
chip,wire_length_um,4.15675e+06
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
