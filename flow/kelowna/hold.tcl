source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/strip.tcl
source $::env(FLOW_DIR)/kelowna/clock.tcl

# Both modes at both corners, with the tree followed as in the common hold
# stage.
open_modes cts
set_wire_rc -clock -layer M5
follow_extraction
follow_tree

# The top's trees sit some 600 ps behind the clock ports and were set on
# global routes, which see the strip's signals beside their trunk.
global_route -allow_congestion
estimate_parasitics -global_routing

# The scan enable, timed from the ports' clocks with no delay, reaches about
# 2,300 enable pins ahead of the trees. Buffers between its port and its
# tree mend them all at once, where a repair would pad each pin.
set block [ord::get_db_block]
set enable_pins [get_pins -of_objects [get_cells -filter "is_sequential"] -filter "name == SE"]
set trunk [[$block findBTerm scan_en] getNet]
lassign [lmap value [port_point scan_en] { microns $value }] x y
set added 0
for {set round 0} {$round < 40} {incr round} {
  set worst [tcl::mathfunc::min {*}[lmap pin $enable_pins { get_property $pin slack_min }]]
  if {$worst > $hold_margin} break
  global_route -start_incremental
  delay_loads $trunk scan_enable_delay_$added BUFx4_ASAP7_75t_L [expr {$x + 2.0 + 0.6 * $added}] $y SIGNAL
  incr added
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts [format "hold: %d buffers on the scan enable, worst enable pin %.1f ps" $added $worst]

# The hold buffers themselves are left to the global route, whose wires
# they are judged on in one session. Two global routes of the same design
# moved the top's trees against the partitions' pins by up to 40 ps, and a
# repair here was largely undone there.
detailed_placement
check_placement -verbose

save_stage hold
report_stage_timing hold
report_placed_area $build_dir/reports/hold_area.txt
