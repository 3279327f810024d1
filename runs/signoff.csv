name,figure,value
hte_engine,bench_cycles,9191
hte_engine,bench_power_from_ns,3478
hte_engine,bench_power_to_ns,7031
hte_engine,bench_read_interval_cycles,2
hte_engine,cell_area_um2,9403.91
hte_engine,core_area_um2,16642.5
hte_engine,die_area_um2,17204.5
hte_engine,excepted_endpoints,8
hte_engine,exceptions,6
hte_engine,hold_slack_ns,0.00572
hte_engine,max_delays_ns,10.8889
hte_engine,period_ns,0.888889
hte_engine,power_mw,29.2978
hte_engine,setup_slack_ns,0.017174
hte_engine,synth_cells,51734
hte_engine,timed_endpoints,55936
hte_engine,wire_length_um,414647
