source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage placed

# ideal clocks, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set report $build_dir/reports/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# port paths, against the budgets of the top
report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -digits 1 >> $report
report_checks -path_delay max -from [get_ports scan_in*] -digits 1 >> $report
report_checks -path_delay max -to [get_ports scan_out*] -digits 1 >> $report
