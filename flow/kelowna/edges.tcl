# the partition pin that a port's net reaches directly
proc partition_pin {port_name instance_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $instance_name} { return $iterm }
  }
  error "port $port_name does not reach $instance_name"
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { return [[$box getTechLayer] getName] }
  }
}

# Free tracks of a layer keep 0.1 um from the supply straps and their via
# pads, since wide metal needs up to 72 nm of spacing on M3 to M5.
proc free_tracks {layer_name direction} {
  set margin [dbu 0.1]
  set blocked [lsort -integer -index 0 [concat [strap_spans M5 $direction $margin] \
    [strap_spans $layer_name $direction $margin]]]
  set free {}
  set index 0
  foreach track [track_positions $layer_name $direction] {
    while {$index < [llength $blocked] && [lindex $blocked $index 1] < $track} { incr index }
    if {$index < [llength $blocked] && [lindex $blocked $index 0] <= $track} continue
    lappend free $track
  }
  return $free
}

# the free track nearest to a position that no other pin took, in database
# units
proc nearest_track {tracks position {taken {}}} {
  set above [lsearch -sorted -integer -bisect $tracks $position]
  set below $above
  incr above
  while {$below >= 0 || $above < [llength $tracks]} {
    set candidates {}
    if {$below >= 0} { lappend candidates [lindex $tracks $below] }
    if {$above < [llength $tracks]} { lappend candidates [lindex $tracks $above] }
    foreach track [lsort -command [list closer_to $position] $candidates] {
      if {![dict exists $taken $track]} { return $track }
    }
    incr below -1
    incr above
  }
  error "no free track near $position"
}

proc closer_to {position a b} {
  expr {abs($a - $position) - abs($b - $position)}
}

proc pin_shape {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  list $width [expr {4 * $width}]
}

# Each operand and result port stands on the bottom edge under its slice
# pin, on the same layer and on the top's track inside the pin's widened
# shape, so that its wire runs straight up. Where an M5 strap of the band
# covers that track, the pin takes the nearest free track once all others
# are placed.
proc place_slice_pins {} {
  set free [dict create]
  set taken [dict create M3 {} M5 {}]
  foreach layer_name {M3 M5} { dict set free $layer_name [free_tracks $layer_name x] }
  set placed {}
  set moved {}
  for {set slice 0} {$slice < 4} {incr slice} {
    set ports [concat [port_bits opnd_valid_s$slice] [port_bits opnd_data_s$slice] [port_bits res_data_s$slice]]
    foreach port $ports {
      set iterm [partition_pin $port u_slice$slice]
      set layer_name [pin_layer $iterm]
      set box [$iterm getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set track [nearest_track [dict get $free $layer_name] $centre]
      if {$track < [$box xMin] || $track > [$box xMax]} {
        lappend moved [list $port $layer_name $centre]
      } else {
        lappend placed [list $port $layer_name $track]
        dict set taken $layer_name $track 1
      }
    }
  }
  set worst 0
  foreach entry $moved {
    lassign $entry port layer_name centre
    set track [nearest_track [dict get $free $layer_name] $centre [dict get $taken $layer_name]]
    dict set taken $layer_name $track 1
    lappend placed [list $port $layer_name $track]
    set worst [expr {max($worst, abs($track - $centre))}]
  }
  foreach entry $placed {
    lassign $entry port layer_name track
    lassign [pin_shape $layer_name] width length
    place_pin -pin_name $port -layer $layer_name -location [list [microns $track] [expr {$length / 2}]] \
      -pin_size [list $width $length]
  }
  puts [format "pins: %d slice ports off their pin's track by up to %.3f um" [llength $moved] [microns $worst]]
}

# Pair port at the notch's vertical edge, level with the allocator's pins.
# The pins end 72 nm short of the edge, because the notch's obstruction
# starts on the edge and counts as wide metal, which needs that spacing on
# M4. A pin on the edge touches it.
proc place_notch_pins {} {
  set tracks [track_positions M4 y]
  lassign [pin_shape M4] width length
  set setback 0.072
  foreach port [concat seq_valid [port_bits seq_pair] seq_stall] {
    set box [[partition_pin $port u_alc] getBBox]
    set track [nearest_track $tracks [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer M4 -location [list [expr {$::notch_x - $setback - $length / 2}] [microns $track]] \
      -pin_size [list $length $width]
  }
}

# Left edge, from the strip upwards: each chain's scan input and output
# side by side, the scan enable, clocks and resets, the register port and
# the constant load, which ends level with the allocator's load pins.
proc place_left_pins {} {
  set pins {}
  foreach bit [port_bits scan_in] { lappend pins $bit [string map {scan_in scan_out} $bit] }
  lappend pins scan_en clk rst_n rst_reg_n clk_reg reg_req reg_we {*}[port_bits reg_addr] \
    {*}[port_bits reg_wdata] reg_ack {*}[port_bits reg_rdata] cload_ready cload_valid \
    {*}[port_bits cload_addr] {*}[port_bits cload_data]
  place_pin_row $pins left M4 [expr {$::strip_y + 0.5}] [expr {$::height - 0.5}]
}
