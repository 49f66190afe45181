name,figure,value
spoleto_tsu,bench_completion_slope,22.03
spoleto_tsu,bench_cycles_per_crossing,18
spoleto_tsu,cell_area_um2,7684.84
spoleto_tsu,core_area_um2,183393
spoleto_tsu,die_area_um2,205113
spoleto_tsu,excepted_endpoints,376
spoleto_tsu,exceptions,7
spoleto_tsu,hold_slack_ns,0.0092
spoleto_tsu,max_delays_ns,11.134
spoleto_tsu,period_ns,1.134
spoleto_tsu,power_mw,305.476
spoleto_tsu,setup_slack_ns,0.105474
spoleto_tsu,synth_cells,38340
spoleto_tsu,timed_endpoints,49088
spoleto_tsu,wire_length_um,738386
tsu_engine,bench_completion_slope,22.03
tsu_engine,bench_cycles_per_crossing,18
tsu_engine,cell_area_um2,7483.01
tsu_engine,core_area_um2,15197
tsu_engine,die_area_um2,15766.5
tsu_engine,excepted_endpoints,0
tsu_engine,exceptions,1
tsu_engine,hold_slack_ns,0.008409
tsu_engine,period_ns,1.134
tsu_engine,power_mw,35.3349
tsu_engine,setup_slack_ns,0.063004
tsu_engine,synth_cells,43476
tsu_engine,timed_endpoints,39062
tsu_engine,wire_length_um,257031
