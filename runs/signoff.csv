name,figure,value
sic,bench_busy_end_ns,338522
sic,bench_busy_start_ns,257522
sic,bench_lanes,8
sic,bench_window_cycles,10800
sic,cell_area_um2,1.81226e+06
sic,core_area_um2,5.71763e+06
sic,die_area_um2,6.4827e+06
sic,excepted_endpoints,2558
sic,exceptions,24
sic,hold_slack_ns,0.094747
sic,max_delays_ns,7.5
sic,period_ns,7.5
sic,power_mw,147.265
sic,setup_slack_ns,0.444112
sic,synth_cells,84993
sic,timed_endpoints,102157
sic,window_load,1.05469
sic,wire_length_um,6.97203e+06
