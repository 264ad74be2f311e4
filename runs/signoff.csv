name,figure,value
slice,bench_cycles,1741
slice,bench_packed_pairs_per_cycle,1
slice,bench_sources_per_lane_cycle,6
slice,cell_area_um2,5875.24
slice,core_area_um2,11639.3
slice,die_area_um2,17718.1
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.001454
slice,period_ns,0.833
slice,power_mw,193.76
slice,setup_slack_ns,0.03824
slice,synth_cells,29055
slice,timed_endpoints,33920
slice,wire_length_um,516450
