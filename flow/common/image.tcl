set platform_dir $::env(PLATFORM_DIR)
read_lef [lindex [lsort [glob $platform_dir/lef/asap7_tech_*.lef]] 0]
foreach vt {R L SL} {
  read_lef [lindex [lsort [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach macro $::env(MACROS) { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)

# A placement is shown by its cells and upper straps, since the signal
# layers would hide it, and a routed design by its upper wires.
set options {}
foreach item $::env(HIDDEN) {
  if {![string match */* $item]} { set item Layers/$item }
  lappend options -display_option [list $item false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
