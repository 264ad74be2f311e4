source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_modes antenna
follow_tree

file delete $build_dir/reports/route_drc.rpt
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set markers [drc_markers $build_dir/reports/route_drc.rpt]
puts "route: $markers violations left"

save_stage route
if {$markers > 0} { error "route: $markers violations left, see reports/route_drc.rpt" }
