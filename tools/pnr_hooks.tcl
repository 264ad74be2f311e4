# The tree builder spends skew on timing unless a limit bounds it.
proc hook_clock_tree_options {} {
  list -max_skew 25
}

# The router's checker afresh, and opens or dead ends of the wiring.
proc hook_routed_faults {folder} {
  file delete $folder/final_drc.rpt
  detailed_route -check_only -output_drc $folder/final_drc.rpt -verbose 0
  list drc_final [drc_markers $folder/final_drc.rpt] wiring [check_wiring]
}
