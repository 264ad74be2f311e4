proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the bits of a port, by index, as the netlist declares them
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    set open [string first "\[" $port_name]
    if {$open < 0 || [string range $port_name 0 $open-1] ne $name} continue
    lappend bits [list [string range $port_name $open+1 end-1] $port_name]
  }
  if {![llength $bits]} { error "no port $name" }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# x or y spans of the supply straps on a layer, with room for spacing
proc strap_spans {layer_name direction margin} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$direction eq "x"} {
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  return $spans
}

# spans of the routing obstructions on a layer that reach an edge
proc edge_obstruction_spans {layer_name edge margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    switch $edge {
      top    { set reach [expr {[$box yMax] >= [$die yMax]}] }
      bottom { set reach [expr {[$box yMin] <= [$die yMin]}] }
      left   { set reach [expr {[$box xMin] <= [$die xMin]}] }
      right  { set reach [expr {[$box xMax] >= [$die xMax]}] }
    }
    if {!$reach} continue
    if {$edge in {top bottom}} {
      lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    } else {
      lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $spans
}

proc track_positions {layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} { return [$grid getGridX] }
  return [$grid getGridY]
}

# Puts pins in the given order along one edge between two points (microns),
# spread evenly and cycled over the layers, each on a free track of its layer.
proc place_pin_row {pins edge layers start end} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  if {$edge in {top bottom}} {
    set direction x
  } else {
    set direction y
  }
  set count [llength $pins]
  if {$count == 0} return
  set step [expr {($end - $start) / double($count)}]
  set free {}
  set cursor {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set margin [expr {[$layer getSpacing] + [$layer getWidth]}]
    set blocked [concat [strap_spans $layer_name $direction $margin] [edge_obstruction_spans $layer_name $edge $margin]]
    set tracks {}
    foreach track [track_positions $layer_name $direction] {
      set clear 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set clear 0; break }
      }
      if {$clear} { lappend tracks $track }
    }
    dict set free $layer_name $tracks
    dict set cursor $layer_name 0
  }

  # a cursor for each layer keeps the pins in order
  set index 0
  foreach pin $pins {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set tracks [dict get $free $layer_name]
    set next [dict get $cursor $layer_name]
    set want [dbu [expr {$start + ($index + 0.5) * $step}]]
    while {$next + 1 < [llength $tracks] && [lindex $tracks $next+1] <= $want} { incr next }
    if {$next + 1 < [llength $tracks] && [lindex $tracks $next] < $want
        && [lindex $tracks $next+1] - $want < $want - [lindex $tracks $next]} {
      incr next
    }
    if {$next >= [llength $tracks]} { error "no free $layer_name track for $pin on the $edge edge" }
    set best [lindex $tracks $next]
    dict set cursor $layer_name [expr {$next + 1}]
    set layer [$tech findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set length [expr {4 * $width}]
    switch $edge {
      top    { set location [list [microns $best] [microns [$die yMax]]]; set size [list $width $length] }
      bottom { set location [list [microns $best] [microns [$die yMin]]]; set size [list $width $length] }
      left   { set location [list [microns [$die xMin]] [microns $best]]; set size [list $length $width] }
      right  { set location [list [microns [$die xMax]] [microns $best]]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
