name,figure,value
cse,bench_pbch_fold_cycles,240
cse,bench_pss_lanes,2
cse,bench_pss_sample_cycles,96
cse,cell_area_um2,1.04468e+06
cse,core_area_um2,4.24454e+06
cse,die_area_um2,4.33614e+06
cse,excepted_endpoints,106
cse,exceptions,18
cse,hold_slack_ns,0.074019
cse,max_delays_ns,8.421
cse,period_ns,8.421
cse,power_mw,14.1386
cse,pss_lane_cycles,192
cse,setup_slack_ns,1.06758
cse,synth_cells,42322
cse,timed_endpoints,64650
cse,wire_length_um,3.32442e+06
cse-eco,bench_pbch_fold_cycles,240
cse-eco,bench_pss_lanes,2
cse-eco,bench_pss_sample_cycles,96
cse-eco,cell_area_um2,1.04468e+06
cse-eco,core_area_um2,4.24454e+06
cse-eco,die_area_um2,4.33614e+06
cse-eco,excepted_endpoints,106
cse-eco,exceptions,18
cse-eco,hold_slack_ns,0.074019
cse-eco,max_delays_ns,8.138
cse-eco,period_ns,8.138
cse-eco,power_mw,14.3983
cse-eco,pss_lane_cycles,192
cse-eco,setup_slack_ns,0.784565
cse-eco,synth_cells,42329
cse-eco,timed_endpoints,64650
cse-eco,wire_length_um,3.32491e+06
cse_compact,bench_pbch_fold_cycles,240
cse_compact,bench_pss_lanes,2
cse_compact,bench_pss_sample_cycles,96
cse_compact,cell_area_um2,1.05048e+06
cse_compact,core_area_um2,3.39546e+06
cse_compact,die_area_um2,3.43633e+06
cse_compact,excepted_endpoints,106
cse_compact,exceptions,18
cse_compact,hold_slack_ns,0.064759
cse_compact,max_delays_ns,8.138
cse_compact,period_ns,8.138
cse_compact,power_mw,14.1899
cse_compact,pss_lane_cycles,192
cse_compact,setup_slack_ns,0.907166
cse_compact,synth_cells,42329
cse_compact,timed_endpoints,64650
cse_compact,wire_length_um,3.38421e+06
