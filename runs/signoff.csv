name,figure,value
lane,bench_lag_cycles,8464
lane,bench_report_latency_cycles,7
lane,bench_track_cycles,43420
lane,cell_area_um2,52292.8
lane,core_area_um2,80423.3
lane,die_area_um2,80423.3
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.05076
lane,period_ns,8.333
lane,power_mw,3.8682
lane,setup_slack_ns,2.53589
lane,synth_cells,1678
lane,timed_endpoints,3673
lane,wire_length_um,109725
