source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/fences.tcl
open_stage scan_swap

set keepout 0.54
make_fences

# one buffer at every port, between the die pin and the partition pin or
# the top's own logic
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -random_seed 1

save_stage place_global
