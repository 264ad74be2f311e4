source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/clock.tcl
open_stage placed {SS FF}

# The platform's clock wire of 51 ohm/um is far above M5's 19, and the tree
# runs on M4 and up.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree of the flip-flops' threshold, so that it tracks them across corners
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set detached [detach_macro_clocks clk]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}[hook clock_tree_options]
hang_macro_clocks $detached BUFx8_ASAP7_75t_L
if {[info exists clock_root_delay]} {
  set_propagated_clock [all_clocks]
  lengthen_clock_root clk $clock_root_delay BUFx4_ASAP7_75t_L
}
detailed_placement

# port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1

repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_stage_timing cts
