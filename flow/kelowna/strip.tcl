# the strip between the slices and the notch, in database units
proc strip_box {} {
  set block [ord::get_db_block]
  set low [[[$block findInst u_slice0] getBBox] yMax]
  set high [[[$block findInst u_alc] getBBox] yMin]
  list [[$block getDieArea] xMin] $low [[$block getDieArea] xMax] $high
}

# Signal nets that run along the strip: pins at least this far apart in x,
# and none far above or below the strip. The scan ports on the left edge
# reach some 7 um above it.
proc strip_nets {min_span} {
  lassign [strip_box] - low - high
  set margin [dbu 8.0]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getTermCount] < 2} continue
    set box [$net getTermBBox]
    if {[$box dx] < [dbu $min_span]} continue
    if {[$box yMin] < $low - $margin || [$box yMax] > $high + $margin} continue
    lappend nets [$net getName]
  }
  return $nets
}

# where a port's pin meets the die edge, in database units
proc port_point {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
}
