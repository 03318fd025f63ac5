name,figure,value
cse,bench_pbch_fold_cycles,240
cse,bench_pss_lanes,2
cse,bench_pss_sample_cycles,96
cse,cell_area_um2,1.05544e+06
cse,core_area_um2,4.24454e+06
cse,die_area_um2,4.33614e+06
cse,excepted_endpoints,94
cse,exceptions,18
cse,hold_slack_ns,0.072118
cse,max_delays_ns,8.421
cse,period_ns,8.421
cse,power_mw,44.7346
cse,pss_lane_cycles,192
cse,setup_slack_ns,1.17369
cse,synth_cells,49403
cse,timed_endpoints,63195
cse,wire_length_um,3.30705e+06
