name,figure,value
spoleto_tsu,bench_completion_slope,22.03
spoleto_tsu,bench_cycles_per_crossing,18
spoleto_tsu,cell_area_um2,7881.35
spoleto_tsu,core_area_um2,248226
spoleto_tsu,die_area_um2,278355
spoleto_tsu,excepted_endpoints,376
spoleto_tsu,exceptions,7
spoleto_tsu,hold_slack_ns,0.006747
spoleto_tsu,max_delays_ns,11.134
spoleto_tsu,period_ns,1.134
spoleto_tsu,power_mw,22.6046
spoleto_tsu,setup_slack_ns,0.054414
spoleto_tsu,synth_cells,38340
spoleto_tsu,timed_endpoints,49088
spoleto_tsu,wire_length_um,835097
tsu_engine,bench_completion_slope,22.03
tsu_engine,bench_cycles_per_crossing,18
tsu_engine,cell_area_um2,10441.6
tsu_engine,core_area_um2,21465.5
tsu_engine,die_area_um2,22141.3
tsu_engine,excepted_endpoints,0
tsu_engine,exceptions,1
tsu_engine,hold_slack_ns,0.008943
tsu_engine,period_ns,1.134
tsu_engine,power_mw,39.4645
tsu_engine,setup_slack_ns,0.034691
tsu_engine,synth_cells,62547
tsu_engine,timed_endpoints,50990
tsu_engine,wire_length_um,380129
