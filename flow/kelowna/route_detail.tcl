source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_modes antenna
follow_tree

file delete $build_dir/reports/route_drc.rpt
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set markers [drc_markers $build_dir/reports/route_drc.rpt]
puts "route: $markers violations left"

# second pass
# The wide trunk and branch wires can be left with a notch where they meet a
# narrow stub (RECTONLY). Their nets are routed once more with everything
# else in place.
if {$markers > 0} {
  set in [open $build_dir/reports/route_drc.rpt]
  set names [lsort -unique [regexp -all -inline -line {net:[^ \t\n]+} [read $in]]]
  close $in
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} { error "route: no net [string range $name 4 end] in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route: [llength $names] nets routed again"
  global_route -end_incremental
  file rename -force $build_dir/reports/route_drc.rpt $build_dir/reports/route_drc_first.rpt
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  set markers [drc_markers $build_dir/reports/route_drc.rpt]
  puts "route: $markers violations left after the second pass"
}

save_stage route
if {$markers > 0} { error "route: $markers violations left, see reports/route_drc.rpt" }
