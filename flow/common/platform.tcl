set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir/reports $build_dir/images

set_thread_count $::env(THREADS)

# Settings that belong to one tool stand in a file of their own, and a
# step that has none there runs the plain commands.
proc hook {name args} {
  if {[info procs ::hook_$name] eq ""} { return {} }
  ::hook_$name {*}$args
}
if {[info exists ::env(HOOKS)] && $::env(HOOKS) ne ""} { source $::env(HOOKS) }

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

# hold margin at both corners, for the flat timing at the top, which read
# hold inside a block some 5 ps worse than alone
set hold_margin 10

# routing
# A reserve of 10% of the tracks, against the platform's 25%. The detailed
# route closed from 48 gcell edges one track into the larger reserve.
set route_adjustment 0.10
set route_slack_floor 20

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

# Both modes at both corners in one session, so that every repair sees the
# functional paths and the shift mode's hold checks (scan paths, and ports
# that the functional mode leaves untimed) together. The corners' own
# scenes take the functional mode, and the shift mode gets two of its own.
set mode_scenes {ss {func SS} ff {func FF} ss_shift {shift SS} ff_shift {shift FF}}

proc read_modes {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

proc open_modes {stage} {
  read_libraries {SS FF}
  read_db $::build_dir/$stage.odb
  read_modes
  foreach {scene mode_corner} $::mode_scenes {
    lassign $mode_corner mode corner
    if {$mode ne "func"} { define_scene $scene -mode $mode -liberty [liberty_files $corner] }
  }
  set_mode func
  set_layer_values
  set_layers
}

# After the tree, the constraints are read again: the port budgets then
# count from the registers' mean clock arrival.
proc follow_tree {} {
  set ::clock_tree_built 1
  read_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# removes every fence: each group's members leave it, then the group and its
# region go
proc drop_fences {} {
  set block [ord::get_db_block]
  set groups 0
  set members 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    incr groups
  }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
  puts "fences: $groups groups of $members instances dropped"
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
    if {[$master getType] eq "CORE_SPACER"} continue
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

# worst slack of each corner and the worst paths, after a stage
proc report_stage_timing {stage} {
  set report $::build_dir/reports/${stage}_timing.rpt
  set lines {}
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    lappend lines [format "%s setup wns %.1f tns %.1f hold wns %.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
  foreach line $lines { puts "timing: $stage $line" }
}

# markers in a report of the router's checker
proc drc_markers {file} {
  if {![file exists $file]} { return 0 }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}
