# Die and core coincide. The width is a multiple of 1.728 um, the common
# multiple of the site width and the M3, M5 and M7 pitches, and the height an
# even number of rows, so that a copy keeps the top's rows, mirrored or not.
proc make_outline {steps rows} {
  set width [expr {$steps * 1.728}]
  set height [expr {$rows * 0.27}]
  if {$rows % 2} { error "an outline of $rows rows is no even number" }
  initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
  source $::platform_dir/openRoad/make_tracks.tcl

  # M5 tracks are moved to an x offset of 15 nm so that a mirrored copy can
  # stand where its M3 and M5 pins both meet the top's tracks.
  set m5 [[ord::get_db_tech] findLayer M5]
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m5]
  make_tracks M5 -x_offset 0.015 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  set_layers
  return [list $width $height]
}

# rows stop short of the macros by this keep-out
set keepout 1.0

proc insert_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::keepout -halo_width_y $::keepout
}

# M1 and M2 rails under the rows, M5 straps over all and M6 straps in the
# slice, whose upper layer gives the block's supply pins. A pitch for the
# memories adds M5 straps of their own over them.
#
# Where an M5 strap crosses a rail, the stack down to M2 lands on an M3 pad
# 90 nm across and 34 nm high, whose 34 nm sides count as tips in the design
# rule manual (M3.S.2: 25 nm to a side longer than 36 nm). The router holds
# them to the technology LEF's 18 nm, so the strap offset sets how close the
# nearest M3 track's wire comes: at 0.300 um the pad under each VDD strap
# stood 21 nm from the track on its left. At 0.306 um both pads of a pair
# stand 27 nm or more from every track that the router can use beside them
# (the next track on the right of each lies within 18 nm and stays unused).
set strap_offset 0.306
proc build_supply_grid {top_layer {macro_pitch 0} {strap_pitch 5.4}} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins $top_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $::strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  if {$top_layer eq "M6"} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M5 M6}
  }

  # memories' M4 rails are strapped from M5
  set halo [lrepeat 4 $::keepout]
  define_pdn_grid -name macros -macro -cells $::macro_masters -halo $halo
  if {$macro_pitch > 0} {
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset 1.0
    add_pdn_connect -grid macros -layers [list M5 $top_layer]
  }
  add_pdn_connect -grid macros -layers {M4 M5}
  pdngen
}

# orders instances by the numbers in their names (lane, then macro)
proc compare_by_numbers {a b} {
  set left [regexp -all -inline {\d+} [$a getName]]
  set right [regexp -all -inline {\d+} [$b getName]]
  foreach x $left y $right {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
  }
  return [string compare [$a getName] [$b getName]]
}
