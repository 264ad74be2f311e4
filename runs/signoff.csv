name,figure,value
alc,bench_cycles,1741
alc,bench_packed_pairs_per_cycle,1
alc,bench_sources_per_lane_cycle,6
alc,cell_area_um2,1386.51
alc,core_area_um2,4561.09
alc,die_area_um2,4561.09
alc,excepted_endpoints,126
alc,exceptions,5
alc,hold_slack_ns,0.00958
alc,max_delays_ns,0.541
alc,period_ns,0.833
alc,power_mw,13.9646
alc,setup_slack_ns,0.027806
alc,synth_cells,7934
alc,timed_endpoints,9374
alc,wire_length_um,68742.2
kelowna,bench_cycles,1741
kelowna,bench_packed_pairs_per_cycle,1
kelowna,bench_sources_per_lane_cycle,6
kelowna,cell_area_um2,2969.58
kelowna,core_area_um2,166174
kelowna,die_area_um2,166174
kelowna,excepted_endpoints,174
kelowna,exceptions,7
kelowna,hold_slack_ns,-0.012337
kelowna,max_delays_ns,0.833
kelowna,period_ns,0.833
kelowna,power_mw,814.264
kelowna,setup_slack_ns,-0.038199
kelowna,synth_cells,5132
kelowna,timed_endpoints,31606
kelowna,wire_length_um,416250
slice,bench_cycles,1741
slice,bench_packed_pairs_per_cycle,1
slice,bench_sources_per_lane_cycle,6
slice,cell_area_um2,5934.02
slice,core_area_um2,12770.2
slice,die_area_um2,18849
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.008796
slice,period_ns,0.833
slice,power_mw,194.186
slice,setup_slack_ns,0.011787
slice,synth_cells,29055
slice,timed_endpoints,33920
slice,wire_length_um,538421
