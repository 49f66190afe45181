name,figure,value
spoleto_tsu,bench_cycles_per_crossing,21.99
spoleto_tsu,cell_area_um2,9036.22
spoleto_tsu,core_area_um2,123999
spoleto_tsu,die_area_um2,123999
spoleto_tsu,excepted_endpoints,376
spoleto_tsu,exceptions,7
spoleto_tsu,hold_slack_ns,0.011329
spoleto_tsu,max_delays_ns,11.134
spoleto_tsu,period_ns,1.134
spoleto_tsu,power_mw,327.656
spoleto_tsu,setup_slack_ns,0.085204
spoleto_tsu,synth_cells,36639
spoleto_tsu,timed_endpoints,47300
spoleto_tsu,wire_length_um,734069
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
