set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir/reports $build_dir/images

set_thread_count $::env(THREADS)

# kit files
set tech_lef [lindex [lsort [glob $platform_dir/lef/asap7_tech_*.lef]] 0]
set vt_flavours {R L SL}
set cell_lefs [lmap vt $vt_flavours {
  lindex [lsort [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0
}]

proc liberty_files {corner} {
  set files {}
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    foreach vt $::vt_flavours {
      # the oldest issue is the one the kit's own flow reads
      lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::macro_masters {
    # memories have a typical view only, read at every corner
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0]] { read_liberty $file }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner] { read_liberty -corner [string tolower $corner] $file }
  }
}

suppress_message STA 1212

proc set_layer_values {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc set_layers {} {
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

# stage database in and out
proc open_netlist {corners} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $::macro_masters { read_lef $::platform_dir/lef/$macro.lef }
  read_libraries $corners
  read_verilog $::env(NETLIST)
  link_design $::level
  read_sdc $::env(SDC)
  set_layer_values
}

proc open_stage {stage {corners SS}} {
  read_libraries $corners
  read_db $::build_dir/$stage.odb
  read_sdc $::env(SDC)
  set_layer_values
  set_layers
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc report_placed_area {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set totals [dict create macro 0.0 tap 0.0 cell 0.0 flop 0.0]
  set counts [dict create macro 0 tap 0 cell 0 flop 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set kind tap
    } else {
      set kind cell
    }
    dict incr counts $kind
    dict set totals $kind [expr {[dict get $totals $kind] + $area}]
    if {$kind eq "cell" && [$master isSequential]} {
      dict incr counts flop
    }
  }
  set used [expr {[dict get $totals macro] + [dict get $totals tap] + [dict get $totals cell]}]
  set out [open $file w]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "core_width_um %.3f" [expr {double([$core dx]) / $dbu}]]
  puts $out [format "core_height_um %.3f" [expr {double([$core dy]) / $dbu}]]
  foreach kind {macro tap cell} {
    puts $out [format "%s_count %d" $kind [dict get $counts $kind]]
    puts $out [format "%s_area_um2 %.1f" $kind [dict get $totals $kind]]
  }
  puts $out [format "flop_count %d" [dict get $counts flop]]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
  puts $out [format "free_utilization_pct %.2f" [expr {100.0 * ([dict get $totals tap] + [dict get $totals cell]) / ($core_area - [dict get $totals macro])}]]
  close $out
}
