source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage place_global

stitch_scan_chains $scan_chains $scan_avoid_last

save_stage scan_stitch
