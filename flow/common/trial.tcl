source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl

# Growth of the placed design through the clock tree and setup and hold
# repair at both corners, on a copy that is not kept. The outline is sized
# from the area that this leaves.
open_stage placed {SS FF}
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap

# shift paths need their hold buffers too, so scan_en is let free for hold
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

set report $build_dir/reports/trial_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report

# congestion of a first global route, judged before anything is tuned
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -allow_congestion -congestion_report_file $build_dir/reports/trial_congestion.rpt

write_def $build_dir/trial.def
report_placed_area $build_dir/reports/trial_area.txt
