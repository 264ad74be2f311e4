# memory clock pins
# The tree builder would put the memories on a tree of their own and clock
# them well ahead of the registers, which costs hold buffers at every memory
# input. Their clock pins are taken off the clock before the tree is built
# and hung on the register tree afterwards.
proc detach_macro_clocks {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    dict lappend detached [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
  puts "clock: [dict size $detached] macros taken off $port_name"
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# true if a clock gate stands between the root and this net
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# buffers that drive the clock pins of ungated registers
proc register_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [net_driver [$clock getNet]]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    dict set leaves [$leaf getName] $leaf
  }
  set ungated {}
  dict for {name leaf} $leaves {
    if {![behind_gate [[$leaf findITerm A] getNet]]} { lappend ungated $leaf }
  }
  return $ungated
}

# Each memory gets a buffer of its own beside the leaf buffer nearest to its
# clock pins, fed from the same net, so it is clocked with the registers
# around it and the leaf's own load stays as the tree built it.
proc hang_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves [register_leaves]
  if {![llength $leaves]} { error "no register tree to hang the memory clocks on" }
  dict for {name pins} $detached {
    set inst [$block findInst $name]
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set buffer_name "clock_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    $buffer setLocation [expr {($x + [lindex [$best getLocation] 0]) / 2}] \
      [expr {($y + [lindex [$best getLocation] 1]) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s beside %s, %.1f um away" $name [$feed getName] [$best getName] \
      [microns $best_distance]]
  }
}

# mean latest clock arrival at the registers, in ps
proc mean_register_arrival {} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} { error "no register clock pins to measure" }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Buffers between the clock port and the root of the tree, one at a time
# beside the port, until the registers' mean arrival has grown by the given
# delay.
proc lengthen_clock_root {port_name delay master} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set bterm [$block findBTerm $port_name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [expr {$x < [[$block getDieArea] xMax] / 2 ? 1 : -1}]
  set down [expr {$y > [[$block getDieArea] yMax] / 2 ? -1 : 1}]
  set net [$bterm getNet]
  estimate_parasitics -placement
  set start [mean_register_arrival]
  set added 0.0
  set step 0.0
  for {set index 0} {$added + $step / 2 < $delay} {incr index} {
    if {$index >= 12} { error "clock root: $index buffers added only [format %.1f $added] ps of $delay" }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    set buffer [odb::dbInst_create $block $buffer_master clock_root_delay_$index]
    set out [odb::dbNet_create $block clock_root_delay_${index}_net]
    $out setSigType CLOCK
    foreach load $loads { $load disconnect }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach load $loads { $load connect $out }
    $buffer setLocation [expr {$x + $inward * [dbu 3.0]}] [expr {$y + $down * [dbu [expr {2.0 + 1.08 * $index}]]}]
    $buffer setPlacementStatus PLACED
    set net $out
    estimate_parasitics -placement
    set before $added
    set added [expr {[mean_register_arrival] - $start}]
    set step [expr {$added - $before}]
  }
  puts [format "clock: %d buffers at the root add %.1f ps of %.1f ps" $index $added $delay]
}
