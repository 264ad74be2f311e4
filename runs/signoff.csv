name,figure,value
alc,bench_cycles,1741
alc,bench_packed_pairs_per_cycle,1
alc,bench_sources_per_lane_cycle,6
alc,cell_area_um2,1390.82
alc,core_area_um2,4561.09
alc,die_area_um2,4561.09
alc,excepted_endpoints,126
alc,exceptions,5
alc,hold_slack_ns,0.008189
alc,max_delays_ns,0.541
alc,period_ns,0.833
alc,power_mw,13.9128
alc,setup_slack_ns,0.020473
alc,synth_cells,7934
alc,timed_endpoints,9374
alc,wire_length_um,68859.2
slice,bench_cycles,1741
slice,bench_packed_pairs_per_cycle,1
slice,bench_sources_per_lane_cycle,6
slice,cell_area_um2,5841.16
slice,core_area_um2,12770.2
slice,die_area_um2,18849
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.008183
slice,period_ns,0.833
slice,power_mw,193.623
slice,setup_slack_ns,0.023798
slice,synth_cells,29055
slice,timed_endpoints,33920
slice,wire_length_um,537676
