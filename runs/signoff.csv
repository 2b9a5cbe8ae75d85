name,figure,value
dingle_tps,bench_frame_cycles,102699
dingle_tps,cell_area_um2,2.39817e+06
dingle_tps,core_area_um2,6.2784e+06
dingle_tps,die_area_um2,6.39014e+06
dingle_tps,excepted_endpoints,36280
dingle_tps,exceptions,13
dingle_tps,hold_slack_ns,0.027358
dingle_tps,max_delays_ns,56.45
dingle_tps,period_ns,6.45
dingle_tps,power_mw,231.344
dingle_tps,setup_slack_ns,0.047237
dingle_tps,synth_cells,120625
dingle_tps,timed_endpoints,95592
dingle_tps,wire_length_um,1.15002e+07
dingle_tps_final,bench_frame_cycles,102699
dingle_tps_final,cell_area_um2,2.55858e+06
dingle_tps_final,core_area_um2,6.2784e+06
dingle_tps_final,die_area_um2,6.39014e+06
dingle_tps_final,excepted_endpoints,36786
dingle_tps_final,exceptions,13
dingle_tps_final,hold_slack_ns,0.078339
dingle_tps_final,max_delays_ns,56.45
dingle_tps_final,period_ns,6.45
dingle_tps_final,power_mw,247.726
dingle_tps_final,setup_slack_ns,0.023536
dingle_tps_final,synth_cells,143449
dingle_tps_final,timed_endpoints,97479
dingle_tps_final,wire_length_um,1.17685e+07
