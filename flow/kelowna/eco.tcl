source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# An ECO round on the routed and filled top, judged at both corners of both
# modes on OpenROAD's extraction of the DEF, as the sign-off reads it:
#   1. slew: the driver of each net over its limit after routing is made
#      stronger, step by step, until the limit holds;
#   2. setup: where a path misses setup at SS, its buffers and gates get
#      stronger copies or a faster threshold flavour, and the delay cells
#      that hold repair put on it are made smaller, as far as hold at every
#      corner and mode keeps the margin;
#   3. hold: repair where setup keeps a margin.
# Before these, the partitions' clock pins are brought together: the last
# two buffers of each branch take the sizes that set its pin nearest the
# latest pin at SS.
# Only new and resized cells move; the nets at their pins are routed again.
open_modes fill
follow_tree
remove_fillers
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

extract_routed eco_before
global_route -start_incremental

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

# 0. partition clock pins
# The branches were padded on global routes, and the extracted wires moved
# the pins apart again (405 to 439 ps at SS on pnr-kelowna-37). A smaller
# buffer is slower here, and BUFx12f was the fastest, so the earlier
# branches are slowed towards the latest. The pins are judged at SS and at
# FF, since sizes that meet at SS alone left them 18.4 ps apart at FF in
# flat-timing-8 (12.1 at SS).
# the late clock arrival at a partition's clock pin in one scene, read from
# the expanded clock of a path that the partition launches
proc pin_arrival {name scene} {
  with_output_to_variable text {
    report_checks -from [get_pins $name/clk] -path_delay max -scenes $scene -group_path_count 4 \
      -format full_clock_expanded -digits 2
  }
  foreach line [split $text \n] {
    if {[regexp "^\\s*(\\S+)\\s+(\\S+)\\s+\\^\\s+$name/clk " $line -> delay time] && $time > 0} {
      return $time
    }
  }
  error "eco: no clock arrival at $name/clk in scene $scene"
}
set branch_sizes {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_alc}
set pin_scenes {ss ff}

# the arrivals in each scene, and their spread
proc pin_arrivals {} {
  set arrivals {}
  foreach scene $::pin_scenes {
    dict set arrivals $scene [lmap name $::partitions { pin_arrival $name $scene }]
  }
  return $arrivals
}
proc pin_spread {arrivals} {
  set worst 0.0
  dict for {scene times} $arrivals {
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  return $worst
}
proc show_pins {label arrivals} {
  set parts {}
  dict for {scene times} $arrivals {
    lappend parts "$scene [join [lmap a $times { format %.1f $a }] { }]"
  }
  puts [format "eco: partition clock pins %s: %s ps, spread %.1f ps" $label [join $parts {, }] [pin_spread $arrivals]]
}

# Each branch in turn takes the sizes of its last two buffers that give the
# least spread of all pins, both scenes counting; the others keep their
# arrivals, since these buffers don't load the shared trunk. The passes
# repeat, up to eight, until none moves a pin, since a pin that sets the
# spread now may not after another has moved (two passes left 13.0 ps).
# Aiming each pin at the latest pin alone made the spread worse where the
# sizes that meet at SS don't meet at FF. The measure is the worse scene's
# spread plus a quarter of both spreads' sum, so that a pin that sets the
# spread in one scene alone still moves while the other scene binds.
proc spread_with {arrivals index own} {
  set worst 0.0
  set sum 0.0
  foreach scene $::pin_scenes time $own {
    set times [lreplace [dict get $arrivals $scene] $index $index $time]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst [expr {max($worst, $spread)}]
    set sum [expr {$sum + $spread}]
  }
  return [expr {$worst + 0.25 * $sum}]
}
proc trim_pins {{names {}} {stages {2 3}}} {
  if {![llength $names]} { set names $::partitions }
  set block [ord::get_db_block]
  set arrivals [pin_arrivals]
  show_pins before $arrivals
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach name $names {
      set index [lsearch $::partitions $name]
      set cells [list clock_${name}_2 clock_${name}_3]
      foreach cell $cells {
        set inst [$block findInst $cell]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
      }
      set masters [lmap cell $cells { get_property [get_cells $cell] ref_name }]
      set firsts [expr {2 in $stages ? $::branch_sizes : [list [string map {_ASAP7_75t_L {}} [lindex $masters 0]]]}]
      set now [lmap scene $::pin_scenes { lindex [dict get $arrivals $scene] $index }]
      set best [list [spread_with $arrivals $index $now] {*}$masters $now]
      foreach first $firsts {
        foreach second $::branch_sizes {
          replace_cell [lindex $cells 0] ${first}_ASAP7_75t_L
          replace_cell [lindex $cells 1] ${second}_ASAP7_75t_L
          set own [lmap scene $::pin_scenes { pin_arrival $name $scene }]
          set spread [spread_with $arrivals $index $own]
          if {$spread < [lindex $best 0] - 0.05} {
            set best [list $spread ${first}_ASAP7_75t_L ${second}_ASAP7_75t_L $own]
            incr moved
          }
        }
      }
      replace_cell [lindex $cells 0] [lindex $best 1]
      replace_cell [lindex $cells 1] [lindex $best 2]
      foreach scene $::pin_scenes time [lindex $best 3] {
        dict set arrivals $scene [lreplace [dict get $arrivals $scene] $index $index $time]
      }
    }
    if {!$moved} break
  }
  set arrivals [pin_arrivals]
  show_pins trimmed $arrivals
}
trim_pins

# Each slice's last clock buffer then takes the size that gives the slice's
# ports the most setup slack, while hold at those ports stays at 0 or more
# (or no worse than it was) and the partition pins stay within 8 ps of each
# other in both scenes. Where no size keeps the pins within that, the one
# that brings them closest is taken. The allocator's pin then follows the
# slices'. On the first layout with the wide trunk the trim alone left
# slice 0's pin 10 ps before the others once routed, and the results into
# slice 0 missed setup by 4.1 ps (res_data_s0[407]). Routing the round's
# changes moved single pins by up to 6 ps, so the limit leaves that much of
# the 15 ps that the pins are held to.
set pin_spread_limit 8.0

# worst setup and hold slack through a partition's pins
proc port_slack {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] eq "$name/clk"} continue
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late]} { set setup [expr {min($setup, $late)}] }
    if {[string is double -strict $early]} { set hold [expr {min($hold, $early)}] }
  }
  list $setup $hold
}

proc size_for_ports {{alc_stages {2 3}}} {
  set block [ord::get_db_block]
  set arrivals [pin_arrivals]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set index [lsearch $::partitions $name]
    set cell clock_${name}_3
    set inst [$block findInst $cell]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    set master [get_property [get_cells $cell] ref_name]
    lassign [port_slack $name] setup hold
    set floor [expr {min($hold, 0.0)}]
    # the spread over the limit, then the setup, decide between sizes
    set over [expr {max(0.0, [pin_spread $arrivals] - $::pin_spread_limit)}]
    set best [list $over $setup $master [lmap scene $::pin_scenes { lindex [dict get $arrivals $scene] $index }]]
    foreach size $::branch_sizes {
      replace_cell $cell ${size}_ASAP7_75t_L
      set trial $arrivals
      foreach scene $::pin_scenes {
        dict set trial $scene [lreplace [dict get $trial $scene] $index $index [pin_arrival $name $scene]]
      }
      set over [expr {max(0.0, [pin_spread $trial] - $::pin_spread_limit)}]
      if {$over > [lindex $best 0] + 0.05} continue
      lassign [port_slack $name] late early
      if {$early < $floor} continue
      if {$over < [lindex $best 0] - 0.05 || $late > [lindex $best 1] + 0.05} {
        set best [list $over $late ${size}_ASAP7_75t_L [lmap scene $::pin_scenes { lindex [dict get $trial $scene] $index }]]
      }
    }
    set best [lrange $best 1 end]
    replace_cell $cell [lindex $best 1]
    foreach scene $::pin_scenes time [lindex $best 2] {
      dict set arrivals $scene [lreplace [dict get $arrivals $scene] $index $index $time]
    }
    puts [format "eco: %s takes %s, port setup %.1f ps (was %.1f with %s)" $cell [lindex $best 1] [lindex $best 0] $setup $master]
  }
  trim_pins u_alc $alc_stages
}
size_for_ports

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

# 2. setup on the paths that miss
# The same function in the next flavour up (RVT to LVT to SLVT), where no
# stronger copy is left.
proc faster {master} {
  if {[string match SDF* $master] || [string match DFF* $master] || [string match HB* $master]} { return {} }
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {![string match *$from $master]} continue
    set name [string range $master 0 end-[string length $from]]$to
    set cell [get_lib_cells -quiet $name]
    if {![llength $cell]} { return {} }
    if {![catch {get_property $cell dont_use} barred] && $barred} { return {} }
    return $name
  }
  return {}
}

# Paths are mended to 15 ps of setup, since the sign-off's extraction read
# the strip's long paths 13 ps slower than this stage (-14.0 against -1.0 ps
# on pnr-kelowna-42). Routing the resized cells' nets again can lose much of
# that on detours, which the later rounds mend.
set setup_target 15.0

proc fix_setup {} {
  global hold_margin setup_target
  set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
  set resized 0
  set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 5000 -endpoint_path_count 1]
  puts "eco: [llength $paths] endpoints miss setup"
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      if {[get_property $endpoint slack_max] >= $setup_target} break
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      # a buffer or gate on the path gets a stronger copy, or else a faster
      # flavour, while that gains slack. Where the stronger copy gains
      # nothing (its larger input loads the pin before it), the faster
      # flavour of the same size is tried too: the allocator's cl_ready to
      # its port stopped 1.8 ps short on RVT and LVT buffers whose stronger
      # copies slowed the partition's pin (a trial layout).
      while {![string match HB* $master]} {
        set name [get_full_name $cell]
        set kept {}
        foreach next [list [stronger $master] [faster $master]] {
          if {$next eq ""} continue
          set before [get_property $endpoint slack_max]
          replace_cell $name $next
          if {[get_property $endpoint slack_max] <= $before || [worst_hold_at $pin] < $hold_margin} {
            replace_cell $name $master
            continue
          }
          set kept $next
          break
        }
        if {$kept eq ""} break
        set master $kept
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
  puts "eco: $resized delay cells made smaller or buffers and gates made faster"
}

fix_setup
report_eco "after delay cells"

# 3. hold where setup allows
# The repair stops at its buffer limit (RSZ-0060) and keeps what it added.
proc repair_hold {} {
  if {[catch {repair_timing -hold -hold_margin 0 -setup_margin 10 -max_buffer_percent 2} message]} {
    puts "eco: hold repair stopped: $message"
  }
}
repair_hold
report_eco "after hold repair"

# The hold repair took setup from some paths again, so these get a second
# turn.
fix_setup
report_eco "after setup again"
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
  foreach inst $changed {
    if {[string match clock_u_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
  puts "eco: [llength $changed] new or resized cells"

  # route the nets at their pins again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK" && ![string match clock_u_* [$inst getName]]} continue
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
extract_routed eco_after
report_eco after

# Further rounds, up to three, for pins that routing the changed nets again
# took over the kit's limit, or for setup or hold that it lost: drivers,
# wires, paths and hold are mended as above and routed again.
proc worst_setup {} {
  set worst 1e9
  foreach {scene mode_corner} $::mode_scenes {
    if {[lindex $mode_corner 0] ne "func"} continue
    set worst [expr {min($worst, [worst_slack -max -scene $scene])}]
  }
  return $worst
}
proc worst_hold {} {
  set worst 1e9
  foreach mode {func shift} {
    set_mode $mode
    foreach {scene mode_corner} $::mode_scenes {
      if {[lindex $mode_corner 0] ne $mode} continue
      set worst [expr {min($worst, [worst_slack -min -scene $scene])}]
    }
  }
  set_mode func
  return $worst
}
# Routing the trimmed branches again moves their pins by some picoseconds
# (trimmed to 4.7 ps apart, 7.1 after routing). A second trim in the later
# rounds was tried and not kept: routing those nets once more moved the
# allocator's pin by 12 ps, to 14.8 ps apart, so the pins are only reported
# here and judged in flat timing.
set_max_transition 320 [current_design]
set over [slew_violators]
puts "eco: [llength $over] pins over 320 ps after routing: [lrange $over 0 9]"
show_pins "after routing" [pin_arrivals]
proc spread_now {} { pin_spread [pin_arrivals] }
for {set round 2} {$round <= 4 && ([llength $over] || [worst_setup] < $setup_target || [worst_hold] < 0
                                    || [spread_now] > $pin_spread_limit + 5.0)} {incr round} {
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  remove_fillers
  global_route -start_incremental
  set_max_transition 300 [current_design]
  # The clock stays as routed unless the pins have moved apart. Resizing a
  # branch's second buffer, which drives its wide net, moved the pin by
  # 9 ps once routed again, so only the last buffers change here.
  if {[spread_now] > $pin_spread_limit + 5.0} { size_for_ports 3 }
  fix_slew
  fix_setup
  if {[worst_hold] < 0} { repair_hold }
  commit_changes $masters_before
  extract_routed eco_after
  set_max_transition 320 [current_design]
  report_eco "after round $round"
  set over [slew_violators]
  show_pins "after round $round" [pin_arrivals]
}
show_pins final [pin_arrivals]
save_stage eco
if {$::eco_markers > 0} { error "eco: $::eco_markers router violations left, see reports/eco_drc.rpt" }
