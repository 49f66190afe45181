name,figure,value
spoleto_tsu,bench_completion_slope,22.03
spoleto_tsu,bench_cycles_per_crossing,20.38
spoleto_tsu,cell_area_um2,7419.14
spoleto_tsu,core_area_um2,149612
spoleto_tsu,die_area_um2,149612
spoleto_tsu,excepted_endpoints,376
spoleto_tsu,exceptions,7
spoleto_tsu,hold_slack_ns,0.006822
spoleto_tsu,max_delays_ns,11.134
spoleto_tsu,period_ns,1.134
spoleto_tsu,power_mw,279.17
spoleto_tsu,setup_slack_ns,0.08804
spoleto_tsu,synth_cells,37263
spoleto_tsu,timed_endpoints,47356
spoleto_tsu,wire_length_um,679411
tsu_engine,bench_completion_slope,22.03
tsu_engine,bench_cycles_per_crossing,20.38
tsu_engine,cell_area_um2,5543.2
tsu_engine,core_area_um2,11992.7
tsu_engine,die_area_um2,12499
tsu_engine,excepted_endpoints,0
tsu_engine,exceptions,1
tsu_engine,hold_slack_ns,0.00907
tsu_engine,period_ns,1.134
tsu_engine,power_mw,32.2374
tsu_engine,setup_slack_ns,0.022233
tsu_engine,synth_cells,30938
tsu_engine,timed_endpoints,31742
tsu_engine,wire_length_um,182466
