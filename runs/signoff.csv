name,figure,value
dingle_tps,bench_frame_cycles,102699
dingle_tps,bench_frame_cycles_worst,109956
dingle_tps,cell_area_um2,2.40251e+06
dingle_tps,core_area_um2,6.2784e+06
dingle_tps,die_area_um2,6.39014e+06
dingle_tps,excepted_endpoints,36328
dingle_tps,exceptions,13
dingle_tps,hold_slack_ns,0.040217
dingle_tps,max_delays_ns,56.45
dingle_tps,period_ns,6.45
dingle_tps,power_mw,233.934
dingle_tps,setup_slack_ns,0.015699
dingle_tps,synth_cells,120984
dingle_tps,timed_endpoints,95732
dingle_tps,wire_length_um,1.13928e+07
dingle_tps_final,bench_frame_cycles,102699
dingle_tps_final,bench_frame_cycles_worst,109958
dingle_tps_final,cell_area_um2,2.59469e+06
dingle_tps_final,core_area_um2,6.2784e+06
dingle_tps_final,die_area_um2,6.39014e+06
dingle_tps_final,excepted_endpoints,36938
dingle_tps_final,exceptions,13
dingle_tps_final,hold_slack_ns,0.042128
dingle_tps_final,max_delays_ns,56.45
dingle_tps_final,period_ns,6.45
dingle_tps_final,power_mw,249.396
dingle_tps_final,setup_slack_ns,0.030252
dingle_tps_final,synth_cells,145536
dingle_tps_final,timed_endpoints,97879
dingle_tps_final,wire_length_um,1.19808e+07
