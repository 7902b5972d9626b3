name,figure,value
sic,bench_busy_end_ns,338522
sic,bench_busy_start_ns,257522
sic,bench_lanes,8
sic,bench_window_cycles,10800
sic,cell_area_um2,1.81966e+06
sic,core_area_um2,5.71763e+06
sic,die_area_um2,6.4827e+06
sic,excepted_endpoints,2550
sic,exceptions,24
sic,hold_slack_ns,0.094808
sic,max_delays_ns,7.5
sic,period_ns,7.5
sic,power_mw,147.016
sic,setup_slack_ns,0.258361
sic,synth_cells,84902
sic,timed_endpoints,102059
sic,window_load,1.05469
sic,wire_length_um,6.98862e+06
