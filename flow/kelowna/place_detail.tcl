source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/fences.tcl
source $::env(FLOW_DIR)/kelowna/strip.tcl
open_stage scan_stitch

# The strip has room for its long wires only on M4 and M6, which are also
# the fastest of its layers.
set strip_layers M4-M6
hook net_layers [strip_nets 40.0] $strip_layers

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
