name,figure,value
pss_lane,bench_cycles,42027
pss_lane,bench_hyp_per_cycle,32
pss_lane,bench_max_latency_cycles,20
pss_lane,cell_area_um2,455117
pss_lane,core_area_um2,1.21571e+06
pss_lane,die_area_um2,1.2412e+06
pss_lane,excepted_endpoints,0
pss_lane,exceptions,6
pss_lane,hold_slack_ns,0.032269
pss_lane,period_ns,7.142
pss_lane,power_mw,28.5297
pss_lane,setup_slack_ns,0.011048
pss_lane,synth_cells,22237
pss_lane,timed_endpoints,22272
pss_lane,wire_length_um,1.76679e+06
