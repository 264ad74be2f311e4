source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage scan_swap

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed 1

save_stage place_global
