name,figure,value
alc,bench_cycles,1742
alc,bench_packed_pairs_per_cycle,1
alc,bench_sources_per_lane_cycle,6
alc,cell_area_um2,1406.1
alc,core_area_um2,4561.09
alc,die_area_um2,4561.09
alc,excepted_endpoints,134
alc,exceptions,5
alc,hold_slack_ns,0.00957
alc,max_delays_ns,0.541
alc,period_ns,0.833
alc,power_mw,14.1901
alc,setup_slack_ns,0.025342
alc,synth_cells,8223
alc,timed_endpoints,10034
alc,wire_length_um,70743.1
kelowna,bench_cycles,1742
kelowna,bench_packed_pairs_per_cycle,1
kelowna,bench_sources_per_lane_cycle,6
kelowna,cell_area_um2,2292.43
kelowna,core_area_um2,166174
kelowna,die_area_um2,166174
kelowna,excepted_endpoints,172
kelowna,exceptions,7
kelowna,hold_slack_ns,0.000837
kelowna,max_delays_ns,0.833
kelowna,period_ns,0.833
kelowna,power_mw,809.879
kelowna,setup_slack_ns,0.025516
kelowna,synth_cells,5143
kelowna,timed_endpoints,31611
kelowna,wire_length_um,412544
slice,bench_cycles,1742
slice,bench_packed_pairs_per_cycle,1
slice,bench_sources_per_lane_cycle,6
slice,cell_area_um2,5866.53
slice,core_area_um2,12770.2
slice,die_area_um2,18849
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.004979
slice,period_ns,0.833
slice,power_mw,193.789
slice,setup_slack_ns,0.035004
slice,synth_cells,29055
slice,timed_endpoints,33920
slice,wire_length_um,530309
