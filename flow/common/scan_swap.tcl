source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage floorplan

swap_scan_flops
global_connect

save_stage scan_swap
