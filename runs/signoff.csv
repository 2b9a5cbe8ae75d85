name,figure,value
dingle_tps,bench_frame_cycles,102699
dingle_tps,cell_area_um2,2.30255e+06
dingle_tps,core_area_um2,6.2784e+06
dingle_tps,die_area_um2,6.39014e+06
dingle_tps,excepted_endpoints,35860
dingle_tps,exceptions,13
dingle_tps,hold_slack_ns,0.018281
dingle_tps,max_delays_ns,56.45
dingle_tps,period_ns,6.45
dingle_tps,power_mw,231.31
dingle_tps,setup_slack_ns,0.042121
dingle_tps,synth_cells,114609
dingle_tps,timed_endpoints,94410
dingle_tps,wire_length_um,1.04933e+07
