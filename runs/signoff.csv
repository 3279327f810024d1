name,figure,value
hte_engine,bench_cycles,9199
hte_engine,bench_power_from_ns,3485
hte_engine,bench_power_to_ns,7038
hte_engine,bench_read_interval_cycles,2
hte_engine,cell_area_um2,9540.1
hte_engine,core_area_um2,16646.8
hte_engine,die_area_um2,17210.4
hte_engine,excepted_endpoints,8
hte_engine,exceptions,6
hte_engine,hold_slack_ns,0.008859
hte_engine,max_delays_ns,10.8889
hte_engine,period_ns,0.888889
hte_engine,power_mw,28.8634
hte_engine,setup_slack_ns,0.004605
hte_engine,synth_cells,51734
hte_engine,timed_endpoints,55936
hte_engine,wire_length_um,438171
hte_top,bench_cycles,9199
hte_top,bench_power_from_ns,3485
hte_top,bench_power_to_ns,7038
hte_top,bench_read_interval_cycles,2
hte_top,cell_area_um2,12276.8
hte_top,core_area_um2,137802
hte_top,die_area_um2,141247
hte_top,excepted_endpoints,226
hte_top,exceptions,21
hte_top,hold_slack_ns,0.010881
hte_top,max_delays_ns,16.2222
hte_top,period_ns,0.888889
hte_top,power_mw,288.119
hte_top,setup_slack_ns,0.033124
hte_top,synth_cells,29693
hte_top,timed_endpoints,67876
hte_top,wire_length_um,1.68815e+06
