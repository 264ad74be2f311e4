source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_modes hold
set_wire_rc -clock -layer M5
follow_tree

# The router writes its congestion report only where there is congestion.
set congestion $build_dir/reports/congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing route_global_before

# Setup, then hold, on the routed wires. A hold buffer can land in front
# of a wide load (a mask bit fans out to 32 memory pins), so the limits
# are repaired once more after it, and hold after that.
# A level that frees the kit's delay cells for hold frees them here too,
# since each session reads the platform's list of barred cells afresh.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

save_stage route_global
estimate_parasitics -global_routing
report_stage_timing route_global

# Detailed routing starts only from a route with no gcell edge over its
# tracks and nearly met, since what it adds to the wires is no cure for a
# missed clock. The report gives each edge's capacity less the reserve, so
# the tracks are taken back from that, at their fewest.
set over_reserve 0
set overflow 0
if {[file exists $congestion]} {
  set in [open $congestion]
  foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $in]] {
    incr over_reserve
    if {$usage > ceil($capacity / (1.0 - $route_adjustment))} { incr overflow }
  }
  close $in
}
puts "route: $over_reserve gcell edges into the reserve, $overflow over their tracks"
if {$overflow > 0} { error "global route leaves $overflow gcell edges over their tracks, see reports/congestion.rpt" }
set worst [worst_slack -max -scene ss]
if {$worst < -$route_slack_floor} {
  error "global route misses setup by [format %.1f [expr {-$worst}]] ps, more than $route_slack_floor ps"
}
