set platform_dir $::env(PLATFORM_DIR)
read_lef [lindex [lsort [glob $platform_dir/lef/asap7_tech_*.lef]] 0]
foreach vt {R L SL} {
  read_lef [lindex [lsort [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach lef $::env(PARTITION_LEFS) { read_lef $lef }
read_def $::env(DEF)

# A placement is shown by its cells and partitions, since the rails and
# the mesh hide them, and a routed design by the layers in SHOWN.
set shown [expr {[info exists ::env(SHOWN)] ? $::env(SHOWN) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} { lappend options -display_option [list Layers/$layer false] }
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
