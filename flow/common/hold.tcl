source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_modes cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
follow_tree

# Hold at both corners of both modes, with a margin. The memories ask 50 ps
# of hold at every input, which their Liberty states.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
estimate_parasitics -placement

# setup again, where the hold buffers took some
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage hold
estimate_parasitics -placement
report_stage_timing hold
report_placed_area $build_dir/reports/hold_area.txt
