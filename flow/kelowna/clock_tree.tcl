source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/strip.tcl
source $::env(FLOW_DIR)/kelowna/fences.tcl
source $::env(FLOW_DIR)/kelowna/clock.tcl
open_stage placed {SS FF}
set block [ord::get_db_block]

# The platform's clock wire of 51 ohm/um is far above that of M6 and M7,
# which carry the trunk and branches.
set_wire_rc -clock -layers {M6 M7}
follow_extraction
set_propagated_clock [all_clocks]

# sinks of clk: the partitions' clock pins and the top's registers
set clock_net [[$block findBTerm clk] getNet]
set partition_pins [dict create]
set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
puts "clock: [dict size $partition_pins] partition pins and [llength $registers] registers on clk"

# places, in microns
set trunk_cell BUFx12f_ASAP7_75t_L
lassign [strip_box] - strip_low - strip_high
set strip_y [expr {[microns [expr {($strip_low + $strip_high) / 2}]] - 0.135}]
lassign [instance_box u_alc] alc_x
set arm_x [expr {$alc_x - 5.5}]
foreach name [dict keys $partition_pins] { set pin($name) [pin_point [dict get $partition_pins $name]] }
lassign [lmap value [port_point clk] { microns $value }] port_x port_y
lassign $pin(u_alc) alc_pin_x alc_pin_y
lassign $pin(u_slice3) far_x far_y

# The root stands where the branch to the allocator, which runs left along
# the strip and up beside it, is as long as the straight one to slice 3.
# Every other branch is padded with wire to that length.
set root_x [expr {($far_x + ($strip_y - $far_y) + $arm_x - ($alc_pin_y - $strip_y) - ($alc_pin_x - $arm_x)) / 2}]
set length [expr {$far_x - $root_x + $strip_y - $far_y}]
puts [format "clock: root at (%.1f, %.1f), branches of %.1f um" $root_x $strip_y $length]

# trunk from the port along the arm and the strip, in three equal steps
set trunk_turn 100.0
set trunk_length [expr {$root_x - $port_x + abs($port_y - $strip_y)}]
set net $clock_net
set step [expr {$trunk_length / 3.0}]
foreach index {0 1 2} {
  set along [expr {$index * $step + 1.5}]
  if {$along <= $trunk_turn} {
    set point [list [expr {$port_x + $along}] $port_y]
  } elseif {$along <= $trunk_turn + abs($port_y - $strip_y)} {
    set point [list $trunk_turn [expr {$port_y - ($along - $trunk_turn)}]]
  } else {
    set point [list [expr {$along - abs($port_y - $strip_y)}] $strip_y]
  }
  set net [clock_buffer clock_trunk_$index $trunk_cell $net {*}$point]
}
set root_net [clock_buffer clock_root $trunk_cell $net $root_x $strip_y]

# Branches: a head at the root and two buffers, the second at the branch's
# turn, so that moving it outwards adds wire to both of its segments. Each
# entry gives the second buffer's place at no padding and the unit step of
# its padding.
lassign $pin(u_slice0) x0 y0
lassign $pin(u_slice1) x1 y1
lassign $pin(u_slice2) x2 y2
set rise0 [expr {($length - ($root_x - $x0) - ($strip_y - $y0)) / 2.0}]
set rise1 [expr {($length - ($root_x - $x1) - ($strip_y - $y1)) / 2.0}]
set rise2 [expr {($length - ($x2 - $root_x) - ($strip_y - $y2)) / 2.0}]
set rise3 [expr {($length - ($far_x - $root_x) - ($strip_y - $far_y)) / 2.0}]
set branches [dict create \
  u_alc    [list $arm_x $strip_y -1 0] \
  u_slice0 [list $arm_x [expr {$strip_y + $rise0}] 0 1] \
  u_slice1 [list [expr {$root_x + $rise1}] $strip_y 1 0] \
  u_slice2 [list [expr {$x2 + $rise2}] $strip_y 1 0] \
  u_slice3 [list [expr {$far_x + $rise3}] $strip_y 1 0]]

# the first buffer, half way between the head and the turn
proc middle_of {name x y} {
  global root_x arm_x strip_y
  if {$name eq "u_slice0"} { return [list [expr {($root_x + $arm_x - ($y - $strip_y)) / 2}] $strip_y] }
  list [expr {($root_x + $x) / 2}] $strip_y
}

# The last buffer stands at the partition's clock pin. Fed from the turn
# over some 100 um of wire, the pins saw slews that the partitions' views,
# written with an ideal clock edge, do not have. In flat timing the
# allocator's first clock buffer then took 83 ps where its own layout gives
# it about 25, and hold on the pair input was missed by 42 ps.
proc beside_pin {name} {
  global pin
  lassign $pin($name) x y
  if {$name eq "u_alc"} { return [list [expr {$x - 1.5}] $y] }
  list $x [expr {$y + 0.7}]
}

set offset 0
dict for {name plan} $branches {
  lassign $plan x y dx dy
  set head [clock_buffer clock_${name}_0 $trunk_cell $root_net [expr {$root_x + $offset}] [expr {$strip_y - 1.08}]]
  incr offset 1
  set net [clock_buffer clock_${name}_1 $trunk_cell $head {*}[middle_of $name $x $y]]
  set net [clock_buffer clock_${name}_2 $trunk_cell $net $x $y]
  set net [clock_buffer clock_${name}_3 $trunk_cell $net {*}[beside_pin $name]]
  [dict get $partition_pins $name] connect $net
}

# The trunk and branches are wire-bound: a hop of 115 to 150 um of narrow
# M6 or M7 cost 60 to 90 ps whatever the buffer. They take the next width
# that those layers allow on every hop but the last one into each partition
# pin, which stays narrow to reach the pin. With narrow branches the
# partition pins came out at 400 to 457 ps on the extracted wires, against
# 370 to 391 ps with wide ones.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set wide_nets [list [$clock_net getName] [$root_net getName]]
foreach index {0 1 2} { lappend wide_nets clock_trunk_${index}_net }
dict for {name plan} $branches {
  foreach index {0 1 2} { lappend wide_nets clock_${name}_${index}_net }
}
foreach name $wide_nets { assign_ndr -ndr clock_trunk -net $name }
puts "clock: [llength $wide_nets] trunk and branch nets on the wide rule"

# Padding: each branch but the slowest gets wire at its turn, with the
# first buffer kept half way, until the partition pins meet within 2 ps at
# the slow corner on wires estimated from the placement. Global routes,
# which see the strip's signals beside the branches, then trim the padding
# towards the branches' mean in damped steps, each rerouting only the moved
# nets, since a full route moves the branches by some 10 ps.
set pad [dict create]
set slope [dict create]
dict for {name plan} $branches {
  dict set pad $name 0.0
  dict set slope $name 0.5
}

set begin_edits {}
set estimate {estimate_parasitics -placement}
set pad_limit 80.0
set pad_rounds 16
set pad_share 1.0
set spread_goal 2.0
proc pad_branches {} {
  global branches pad slope block estimate begin_edits pad_limit pad_rounds pad_share spread_goal
  {*}$estimate
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set times [dict create]
    foreach name [dict keys $branches] { dict set times $name [arrival $name/clk] }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $times]]}]
    puts [format "clock: round %d, partition pins within %.1f ps" $round $spread]
    if {$spread < $spread_goal} break
    set moved [dict create]
    {*}$begin_edits
    set aim [expr {$pad_share < 1.0 ? [mean [dict values $times]] : $latest}]
    dict for {name plan} $branches {
      set late [expr {$aim - [dict get $times $name]}]
      if {abs($late) < 0.5} continue
      lassign $plan x y dx dy
      set step [expr {$pad_share * $late / [dict get $slope $name]}]
      set step [expr {max(-$pad_limit, min($pad_limit, $step, $pad_limit))}]
      set step [expr {max($step, -2 * [dict get $pad $name])}]
      if {abs($step) < 0.1} continue
      dict set pad $name [expr {[dict get $pad $name] + $step / 2}]
      set distance [dict get $pad $name]
      set turn_x [expr {$x + $dx * $distance}]
      set turn_y [expr {$y + $dy * $distance}]
      move_centre [$block findInst clock_${name}_2] $turn_x $turn_y
      move_centre [$block findInst clock_${name}_1] {*}[middle_of $name $turn_x $turn_y]
      dict set moved $name $step
    }
    {*}$estimate
    dict for {name step} $moved {
      set gained [expr {([arrival $name/clk] - [dict get $times $name]) / $step}]
      if {$gained > 0.05 && $gained < 2.0} { dict set slope $name $gained }
    }
  }
}
pad_branches

# Each group of the top's registers takes its clock from a tap on the
# branch of the partition that it faces: each site's beside its slice's
# pin, the mouth's at the allocator's branch where it turns up beside the
# allocator, and the rest, with the port registers at the left edge, at
# the turn of slice 0's branch in the arm. Short local trees then hang
# from the taps, and their arrivals stay as placed once routed.
set taps [dict create]
foreach slice {0 1 2 3} {
  lassign $pin(u_slice$slice) x y
  dict set taps site$slice [list u_slice$slice $x [expr {$y + 2.0}]]
}
foreach {group branch} {mouth u_alc rest u_slice0} {
  lassign [inst_point [$block findInst clock_${branch}_2]] x y
  dict set taps $group [list $branch [expr {$x + 1.0}] [expr {$y - 0.54}]]
}
set group_nets [dict create]
dict for {group tap} $taps {
  lassign $tap branch x y
  set feed [[[$block findInst clock_${branch}_2] findITerm Y] getNet]
  dict set group_nets $group [clock_buffer clock_registers_$group $trunk_cell $feed $x $y CLOCK PLACED]
}
pad_branches

# The trunk and branches run on M6 and M7, ahead of the strip's signals and
# without detours. A rule of double spacing led the router to put them on
# M2 through the crowded strip.
detailed_placement
set trunk_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^clock_(trunk|root|u_)}]
set trunk_nets [lmap name $trunk_cells { [[[$block findInst $name] findITerm Y] getNet] getName }]
foreach name $trunk_nets {
  set box [[$block findNet $name] getTermBBox]
  hook net_length $name M6-M7 [expr {1.05 * [microns [expr {[$box dx] + [$box dy]}]] + 5.0}]
}

# The chains below are set on global routes, which see the strip's signals
# beside the trees. Each step reroutes only the nets of the new buffers.
proc estimate_wires {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
proc reroute_edits {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}
estimate_wires
set begin_edits {global_route -start_incremental}
set estimate reroute_edits
set pad_limit 40.0
set pad_rounds 10
set pad_share 0.7
set spread_goal 4.0
pad_branches
dict for {name plan} $branches {
  puts [format "clock: %s padded with %.1f um of wire" $name [expr {2 * [dict get $pad $name]}]]
}
global_route -start_incremental
detailed_placement
reroute_edits
set times [lmap name [dict keys $branches] { arrival $name/clk }]
puts [format "clock: partition pins at %.1f to %.1f ps on global routes" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# The top's registers are balanced to the registers of the partition that
# they face, which the partitions' views put some insertion delay behind
# their pins: each site's to its slice, the mouth's to the allocator. The
# rest, with the port registers at the left edge, stand at the mean of
# those, which is where the ports' budgets count from. Each group's tree
# hangs from its tap through a chain of buffers, whose length is set once
# the tree is built. The trees run on M4 and up.
proc register_arrival {partition} {
  set pin [get_pins $partition/clk]
  set master [[[[ord::get_db_block] findInst $partition] getMaster] getName]
  expr {[get_property $pin arrival_max_rise] + [insertion_delay $master SS [get_property $pin slew_max_rise]]}
}

set groups [dict create]
foreach iterm $registers {
  set inst [$iterm getInst]
  set group [$inst getGroup]
  set name [expr {$group eq "NULL" ? "" : [$group getName]}]
  if {[regexp {^scan_pipe_(in|out)_site\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> - chain]} {
    set name site[expr {$chain / 4}]
  }
  if {$name ni {mouth site0 site1 site2 site3}} { set name rest }
  dict lappend groups $name $iterm
}
set targets [dict create mouth [register_arrival u_alc]]
foreach slice {0 1 2 3} { dict set targets site$slice [register_arrival u_slice$slice] }
set weighted 0.0
set counted 0
dict for {name target} $targets {
  set count [llength [dict get $groups $name]]
  set weighted [expr {$weighted + $count * $target}]
  incr counted $count
}
dict set targets rest [expr {$weighted / $counted}]

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set chain_cell BUFx4_ASAP7_75t_L
dict for {name net} $group_nets {
  foreach iterm [dict get $groups $name] { $iterm connect $net }
}
set clk_reg_pins [get_pins -of_objects [get_nets clk_reg] -filter "direction == input"]
set_wire_rc -clock -layer M5
follow_extraction
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -clk_nets [concat [lmap net [dict values $group_nets] { $net getName }] clk_reg] {*}[hook clock_tree_options]
set_propagated_clock [all_clocks]

# Each group's tree buffers join its fence and stand at the centre of
# their loads, leaves first. As the tree builder left them, they were
# legalized in a line at the fence's edge (14 of the mouth's BUFx12f in one
# row, or in the two rows over a channel's mouth), where their current made
# the top's worst static drop.
proc load_centre {inst} {
  set net [[$inst findITerm Y] getNet]
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  if {$n == 0} { return {} }
  list [expr {$sx / $n}] [expr {$sy / $n}]
}
dict for {name net} $group_nets {
  set group [$block findGroup $name]
  set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "clkbuf_*_[$net getName]"]
  # leaves, then the levels above them
  set ordered [concat [lsearch -all -inline -glob $buffers clkbuf_leaf_*] \
                      [lsort -decreasing [lsearch -all -inline -not -glob $buffers clkbuf_leaf_*]]]
  foreach buffer_name $ordered {
    set inst [$block findInst $buffer_name]
    set centre [load_centre $inst]
    if {$centre ne {}} {
      set master [$inst getMaster]
      lassign $centre x y
      $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    }
    if {$group ne "NULL"} { $group addInst $inst }
  }
  puts "clock: [llength $buffers] buffers of the $name tree at their loads' centres"
}
global_route -start_incremental
detailed_placement
reroute_edits

set all_pins {}
dict for {name net} $group_nets {
  set pins [timer_pins [dict get $groups $name]]
  lassign [dict get $taps $name] - x y
  delay_to $net clock_delay_$name $chain_cell [expr {$x + 1.0}] $y $pins [dict get $targets $name]
  set all_pins [concat $all_pins $pins]
}

# clk_reg gets as much delay, since the tester runs both clocks in one
# phase while shifting and the register port's paths cross between them
# there.
lassign [lmap value [port_point clk_reg] { microns $value }] reg_x reg_y
delay_to [[$block findBTerm clk_reg] getNet] clock_reg_delay $chain_cell [expr {$reg_x + 2.0}] $reg_y \
  $clk_reg_pins [mean_arrival $all_pins]
dict for {name net} $group_nets {
  puts [format "clock: %s registers at %.1f ps, aimed at %.1f ps" $name \
    [mean_arrival [timer_pins [dict get $groups $name]]] [dict get $targets $name]]
}
global_route -start_incremental
detailed_placement
reroute_edits
set times [lmap name [dict keys $branches] { arrival $name/clk }]
puts [format "clock: partition pins at %.1f to %.1f ps on global routes" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# trunk, branches and chains stay as they are from here on
set chain [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] clock_*delay_*]
set_dont_touch [get_cells [concat $trunk_cells $chain]]
set chain_nets [lmap name $chain { [[[$block findInst $name] findITerm Y] getNet] getName }]
set_dont_touch [get_nets [concat $trunk_nets $chain_nets]]
foreach name [concat $trunk_cells $chain] {
  puts [format "clock: %s at %.1f ps" $name [arrival $name/Y]]
}

# port budgets follow the tree from here on
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The station and strip nets came out of routing up to 14% slower in slew
# than their placement estimate, so their limits are met here with a
# margin of 20%.
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_stage_timing cts
