name,figure,value
sic,bench_busy_end_ns,330099
sic,bench_busy_start_ns,251372
sic,bench_lanes,8
sic,bench_window_cycles,10497
sic,cell_area_um2,2.13301e+06
sic,core_area_um2,5.71763e+06
sic,die_area_um2,6.4827e+06
sic,excepted_endpoints,1994
sic,exceptions,24
sic,hold_slack_ns,0.056958
sic,max_delays_ns,7.5
sic,period_ns,7.5
sic,power_mw,156.767
sic,setup_slack_ns,0.112177
sic,synth_cells,112745
sic,timed_endpoints,108309
sic,window_load,1.0251
sic,wire_length_um,8.63337e+06
