name,figure,value
tsu_engine,bench_cycles_per_crossing,21.99
tsu_engine,cell_area_um2,4574.15
tsu_engine,core_area_um2,9626.2
tsu_engine,die_area_um2,10080.4
tsu_engine,excepted_endpoints,0
tsu_engine,exceptions,1
tsu_engine,hold_slack_ns,0.008957
tsu_engine,period_ns,1.134
tsu_engine,power_mw,38.2817
tsu_engine,setup_slack_ns,0.044283
tsu_engine,synth_cells,25553
tsu_engine,timed_endpoints,26166
tsu_engine,wire_length_um,150938
