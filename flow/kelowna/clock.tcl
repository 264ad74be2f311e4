# a clock buffer centred on a point in microns, driving a new net
proc clock_buffer {name master input x y {type CLOCK} {status FIRM}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  [$inst findITerm Y] connect $net
  move_centre $inst $x $y $status
  return $net
}

# Tree cells stand on a row and site near the point, clear of the taps, and
# are fixed there, so that legalizing moves the cells around them instead.
# Other cells of the clock and their chains are only placed.
proc move_centre {inst x y {status FIRM}} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set left [expr {[dbu $x] - $width / 2}]
  set bottom [expr {[dbu $y] - [$master getHeight] / 2}]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $bottom)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no row for [$inst getName] at $x $y" }
  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set row_y [[$best getBBox] yMin]
  set left [expr {$origin + round(double($left - $origin) / $site) * $site}]
  set taken [fixed_spans $row_y $inst $site]
  set shifts {0}
  for {set step 1} {$step <= 150} {incr step} { lappend shifts $step [expr {-$step}] }
  foreach shift $shifts {
    set trial [expr {$left + $shift * $site}]
    set clear 1
    foreach span $taken {
      if {[lindex $span 0] < $trial + $width && [lindex $span 1] > $trial} { set clear 0 }
    }
    if {$clear} break
  }
  if {!$clear} { error "no free sites for [$inst getName] within 150 sites of $x $y" }
  $inst setPlacementStatus PLACED
  $inst setOrient [$best getOrient]
  $inst setLocation $trial $row_y
  $inst setPlacementStatus $status
}

# x spans of the fixed cells and the hard placement blockages in the row at
# this height, a site wider on each side for the placement padding
proc fixed_spans {row_y self site} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $self || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] > $row_y || [$box yMax] <= $row_y} continue
    lappend spans [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box yMin] > $row_y || [$box yMax] <= $row_y} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock insertion delay inside a partition, from the max_clock_tree_path
# arc of its view at one corner, at the given slew on its clock pin.
proc insertion_delay {partition corner slew} {
  set in [open [view_file $partition $corner]]
  set text [read $in]
  close $in
  set start [string first {pin("clk")} $text]
  set arc [string first {max_clock_tree_path} $text $start]
  if {$start < 0 || $arc < 0} { return 0.0 }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set values [split $values ,]
  if {[llength $values] == 1} { return [lindex $values 0] }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  regexp $pattern $text -> index
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# latest arrival at a pin, in ps
proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Puts one buffer between a net and all of its loads, near a point.
proc delay_loads {net name master x y {type CLOCK}} {
  set loads [$net getITerms]
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact $loads $driver]
  foreach load $loads { $load disconnect }
  set out [clock_buffer $name $master $net $x $y $type PLACED]
  foreach load $loads { $load connect $out }
  return $out
}

# the timer's pins for database pins
proc timer_pins {iterms} {
  get_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc mean_arrival {pins} {
  mean [lmap pin $pins { get_property $pin arrival_max_rise }]
}

# Lengthens a chain of buffers ahead of a net's loads until the mean
# arrival at the given clock pins reaches the target, in ps.
proc delay_to {net prefix master x y pins target} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 5} {incr round} {
    set now [mean_arrival $pins]
    set short [expr {$target - $now}]
    puts [format "clock: %s %.1f ps short of %.1f ps" $prefix $short $target]
    if {$short < 5.0} break
    set step [expr {$round ? max(1, int(0.9 * $short / $stage)) : 1}]
    {*}$::begin_edits
    for {set index 0} {$index < $step} {incr index} {
      delay_loads $net ${prefix}_$count $master [expr {$x + 0.6 * $count}] $y
      incr count
    }
    {*}$::estimate
    set stage [expr {max(1.0, ([mean_arrival $pins] - $now) / $step)}]
  }
  return $count
}
