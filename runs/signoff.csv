name,figure,value
bogda_pss,bench_cycles,42027
bogda_pss,bench_hyp_per_cycle,32
bogda_pss,bench_max_latency_cycles,20
bogda_pss,cell_area_um2,741055
bogda_pss,core_area_um2,6.89412e+06
bogda_pss,die_area_um2,7.01266e+06
bogda_pss,excepted_endpoints,9554
bogda_pss,exceptions,22
bogda_pss,hold_slack_ns,0.030345
bogda_pss,max_delays_ns,7.142
bogda_pss,period_ns,7.142
bogda_pss,power_mw,161.568
bogda_pss,setup_slack_ns,0.091033
bogda_pss,synth_cells,17756
bogda_pss,timed_endpoints,54903
bogda_pss,wire_length_um,4.23876e+06
pss_lane,bench_cycles,42027
pss_lane,bench_hyp_per_cycle,32
pss_lane,bench_max_latency_cycles,20
pss_lane,cell_area_um2,449623
pss_lane,core_area_um2,1.21571e+06
pss_lane,die_area_um2,1.2412e+06
pss_lane,excepted_endpoints,0
pss_lane,exceptions,6
pss_lane,hold_slack_ns,0.034398
pss_lane,period_ns,7.142
pss_lane,power_mw,28.312
pss_lane,setup_slack_ns,0.044412
pss_lane,synth_cells,22237
pss_lane,timed_endpoints,22272
pss_lane,wire_length_um,1.76664e+06
