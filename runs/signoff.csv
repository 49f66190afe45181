name,figure,value
spoleto_tsu,bench_completion_slope,22.03
spoleto_tsu,bench_cycles_per_crossing,20.38
spoleto_tsu,cell_area_um2,7668.51
spoleto_tsu,core_area_um2,183393
spoleto_tsu,die_area_um2,205113
spoleto_tsu,excepted_endpoints,376
spoleto_tsu,exceptions,7
spoleto_tsu,hold_slack_ns,0.009699
spoleto_tsu,max_delays_ns,11.134
spoleto_tsu,period_ns,1.134
spoleto_tsu,power_mw,305.476
spoleto_tsu,setup_slack_ns,0.065953
spoleto_tsu,synth_cells,38340
spoleto_tsu,timed_endpoints,49088
spoleto_tsu,wire_length_um,739972
tsu_engine,bench_completion_slope,22.03
tsu_engine,bench_cycles_per_crossing,20.38
tsu_engine,cell_area_um2,7300.8
tsu_engine,core_area_um2,15197
tsu_engine,die_area_um2,15766.5
tsu_engine,excepted_endpoints,0
tsu_engine,exceptions,1
tsu_engine,hold_slack_ns,0.008512
tsu_engine,period_ns,1.134
tsu_engine,power_mw,35.2285
tsu_engine,setup_slack_ns,0.030635
tsu_engine,synth_cells,42993
tsu_engine,timed_endpoints,38134
tsu_engine,wire_length_um,249100
