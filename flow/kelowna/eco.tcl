source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# An ECO round on the routed and filled top, judged on the extracted wires
# at both corners of both modes:
#   1. slew: the driver of each net over its limit after routing is made
#      stronger, step by step, until the limit holds;
#   2. setup: where a path misses setup at SS, its buffers get stronger
#      copies and the delay cells that hold repair put on it are made
#      smaller, as far as hold at every corner and mode keeps the margin;
#   3. hold: repair where setup keeps a margin.
# Only new and resized cells move; the nets at their pins are routed again.
open_modes fill
follow_tree
remove_fillers
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_parasitics $build_dir/eco_before.spef

proc worst_hold_at {pin} {
  set worst 1e9
  foreach mode {func shift} {
    set_mode $mode
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  set_mode func
  return $worst
}

proc report_eco {label} {
  set parts {}
  foreach {scene mode_corner} $::mode_scenes {
    lassign $mode_corner mode corner
    if {$mode ne "func"} continue
    lappend parts [format "%s setup %.1f hold %.1f" $corner [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set_mode shift
  foreach {scene mode_corner} $::mode_scenes {
    lassign $mode_corner mode corner
    if {$mode ne "shift"} continue
    lappend parts [format "shift %s hold %.1f" $corner [worst_slack -min -scene $scene]]
  }
  set_mode func
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set over [llength [regexp -all -inline {\(VIOLATED\)} $text]]
  puts "eco: $label: [join $parts {, }], $over pins over a limit"
}

report_eco before

# 1. slew: a stronger driver of the same function for each net over its
# limit. A repair_design here also rebuffered nets that met their limits,
# on estimated wires, and cost 200 ps of setup.
# Flip-flops keep their size: a larger one loads its clock net, which then
# needs routing again, and signoff-kelowna-4 read 61 ps of clock slew at TT
# (limit 60) where this stage had made nine of them stronger.
proc stronger {master} {
  if {[string match SDF* $master] || [string match DFF* $master]} { return {} }
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> stem drive f flavour]} { return {} }
  set best {}
  set best_drive 1e9
  foreach cell [get_lib_cells ${stem}*$flavour] {
    set name [get_name $cell]
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> s d - v] || $s ne $stem || $v ne $flavour} continue
    if {![catch {get_property $cell dont_use} barred] && $barred} continue
    if {$d > $drive && $d < $best_drive} { set best $name; set best_drive $d }
  }
  return $best
}

proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# The pins are judged against 300 ps here, 20 ps under the kit's limit of
# 320, since routing the changed nets again moved some by up to 13 ps.
set_max_transition 300 [current_design]

proc fix_slew {} {
  set upsized 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} continue
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set next [stronger $master]
      # a delay cell that drives a long wire gives way to a buffer where
      # hold keeps its margin
      if {$next eq "" && [regexp {^HB\dxp67(_ASAP7_75t_\w+)$} $master -> flavour]} { set next BUFx2$flavour }
      if {$next eq ""} continue
      replace_cell [get_full_name $cell] $next
      if {[string match HB* $master] && [worst_hold_at $driver] < $::hold_margin} {
        replace_cell [get_full_name $cell] $master
        continue
      }
      incr upsized
    }
  }
  set left [slew_violators]
  puts "eco: $upsized drivers made stronger, [llength $left] pins over the slew limit: [lrange $left 0 9]"

  # A pin that the strongest driver still reaches too slowly gets a buffer
  # of its own halfway along the wire.
  set block [ord::get_db_block]
  set added 0
  foreach name $left {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set points {}
    foreach end [list $driver $pin] {
      set iterm [sta::sta_to_db_pin $end]
      if {$iterm eq "NULL" || $iterm eq ""} { set points {}; break }
      lassign [$iterm getAvgXY] - x y
      lappend points [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }
    if {[llength $points] != 4} continue
    lassign $points x0 y0 x1 y1
    # a driver's own pin over the limit gets a buffer beside it for the
    # whole net, a load's pin one halfway along its wire
    if {[get_property $pin direction] eq "output"} {
      set command [list insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -location [list $x0 $y0]]
    } else {
      set command [list insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    }
    if {[catch {{*}$command -buffer_name eco_slew -net_name eco_slew} message]} {
      puts "eco: no buffer for $name: $message"
      continue
    }
    incr added
  }
  if {$added} {
    set left [slew_violators]
    puts "eco: $added buffers halfway along long wires, [llength $left] pins over the slew limit: [lrange $left 0 9]"
  }

}

fix_slew
report_eco "after stronger drivers"

# 2. setup on paths through delay cells
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set resized 0
set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1]
puts "eco: [llength $paths] endpoints miss setup"
foreach path $paths {
  set endpoint [get_property $path endpoint]
  foreach point [get_property $path points] {
    if {[get_property $endpoint slack_max] >= 0} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    # a buffer on the path gets a stronger copy where that gains slack
    while {[string match BUF* $master]} {
      set next [stronger $master]
      if {$next eq ""} break
      set name [get_full_name $cell]
      set before [get_property $endpoint slack_max]
      replace_cell $name $next
      if {[get_property $endpoint slack_max] <= $before || [worst_hold_at $pin] < $hold_margin} {
        replace_cell $name $master
        break
      }
      set master $next
      incr resized
    }
    while {[regexp {^(HB[234]xp67)(_ASAP7_75t_\w+)$} $master -> size flavour]} {
      set next [dict get $smaller $size]$flavour
      set name [get_full_name $cell]
      replace_cell $name $next
      if {[worst_hold_at $pin] < $hold_margin} {
        replace_cell $name $master
        break
      }
      set master $next
      incr resized
    }
  }
}
puts "eco: $resized delay cells made smaller or buffers stronger"
report_eco "after delay cells"

# 3. hold where setup allows
# The repair stops at its buffer limit (RSZ-0060) and keeps what it added.
if {[catch {repair_timing -hold -hold_margin 0 -setup_margin 10 -max_buffer_percent 2} message]} {
  puts "eco: hold repair stopped: $message"
}
report_eco "after hold repair"
fix_slew
report_eco "after slew again"

# places the new and resized cells among the others, which stay put, and
# routes the nets at their pins again
proc commit_changes {masters_before} {
  global build_dir vt_flavours
  set block [ord::get_db_block]
  # place the new and resized cells among the others, which stay put
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: [llength $changed] new or resized cells"

  # route the nets at their pins again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
  file delete $build_dir/reports/eco_drc.rpt
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  set markers [drc_markers $build_dir/reports/eco_drc.rpt]
  puts "eco: $markers router violations left"

  set fillers {}
  foreach vt $vt_flavours { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set ::eco_markers $markers
}

commit_changes $masters_before
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_parasitics $build_dir/eco_after.spef
report_eco after

# A second round for pins that routing the changed nets again took over the
# kit's limit: their drivers and wires are mended as above and routed again.
set_max_transition 320 [current_design]
set over [slew_violators]
puts "eco: [llength $over] pins over 320 ps after routing: [lrange $over 0 9]"
if {[llength $over]} {
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  set_max_transition 300 [current_design]
  fix_slew
  commit_changes $masters_before
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_after.spef
  read_parasitics $build_dir/eco_after.spef
  set_max_transition 320 [current_design]
  report_eco "after the second round"
}
save_stage eco
if {$::eco_markers > 0} { error "eco: $::eco_markers router violations left, see reports/eco_drc.rpt" }
