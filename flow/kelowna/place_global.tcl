source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/kelowna/fences.tcl
open_stage scan_swap

# one buffer at every port, between the die pin and the partition pin or
# the top's own logic
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

set keepout 0.54
make_fences

# Placed by timing, the strip's buffers followed estimated routes through
# the band under the slices, so placement goes by wire length here and the
# repair after it does the timing.
global_placement -density $place_density -pad_left 1 -pad_right 1 -random_seed 1
pull_port_buffers 5.0

save_stage place_global
