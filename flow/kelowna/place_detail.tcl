source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/fences.tcl
open_stage scan_stitch

# The strip's wires run up to 600 um, so setup is repaired here already,
# once the slew and load limits are met.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
release_unfenced
detailed_placement
improve_placement
check_placement -verbose

save_stage placed
report_placed_area $build_dir/reports/placed_area.txt
