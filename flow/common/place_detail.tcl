source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage scan_stitch

# a buffer of its own at every port, which the electrical rules ask
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

save_stage placed
report_placed_area $build_dir/reports/placed_area.txt
