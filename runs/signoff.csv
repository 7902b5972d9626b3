name,figure,value
sic,bench_busy_end_ns,330077
sic,bench_busy_start_ns,251357
sic,bench_lanes,8
sic,bench_window_cycles,10496
sic,cell_area_um2,2.15133e+06
sic,core_area_um2,5.71763e+06
sic,die_area_um2,6.4827e+06
sic,excepted_endpoints,2138
sic,exceptions,24
sic,hold_slack_ns,0.092941
sic,max_delays_ns,7.5
sic,period_ns,7.5
sic,power_mw,153.333
sic,setup_slack_ns,0.265965
sic,synth_cells,114633
sic,timed_endpoints,109645
sic,window_load,1.025
sic,wire_length_um,8.36791e+06
