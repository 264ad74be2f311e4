source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/kelowna/strip.tcl
open_stage placed

# A first global route of the placed design, before anything is tuned, to
# judge the strip. Nothing of it is kept.
# The router writes its report only when some gcell overflows.
set folder $build_dir/reports
file delete $folder/congestion.rpt
global_route -allow_congestion -congestion_report_file $folder/congestion.rpt

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The register or gate that drives a net, through buffers and inverters.
proc source_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# what a strip net carries, by the register or gate that drives it
proc bus_of {net} {
  set source [source_of $net]
  if {$source eq ""} {
    foreach port [$net getBTerms] {
      if {[string match scan* [$port getName]]} { return scan }
    }
    return other
  }
  set name [string map {\\ {}} [$source getName]]
  foreach {pattern bus} {{^issue_station} issue {^const_station} constants {^write_stage\[6\]} write
                         {^site_debug} debug {^scan_pipe} scan {^u_slice\d} scan} {
    if {[regexp $pattern $name]} { return $bus }
  }
  set output [[$source getFirstOutput] getNet]
  if {[string match debug_chain* [$output getName]]} { return debug }
  return other
}

# the bit of a bus net, by its source register
proc bit_of {net} {
  set source [source_of $net]
  if {$source eq ""} { return "" }
  return [string map {\\ {}} [$source getName]]
}

# strip, band and the cuts where slices 1 to 3 begin, in database units
lassign [strip_box] - strip_low - strip_high
set band_high [lindex [box_of u_slice0] 1]
set cuts {}
foreach slice {1 2 3} {
  lappend cuts [expr {[lindex [box_of u_slice$slice] 0] + [dbu 5.0]}]
}
set mouth_right [expr {[lindex [box_of u_slice1] 0] + [dbu 25.0]}]
lappend cuts $mouth_right

# nets whose horizontal guides cross each cut, in the strip and in the band
set strip_nets [dict create]
set band_nets [dict create]
set layers [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M2 M4 M6}} continue
    set box [$guide getBox]
    foreach cut $cuts {
      if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
      if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high + [dbu 1.0]} {
        dict set strip_nets $cut $net 1
        dict set layers $cut $net $layer 1
      }
      if {[$box yMax] <= $band_high} { dict set band_nets $cut $net 1 }
    }
  }
}

# congested gcells and their overflow in tracks, by place
set notch_x [lindex [box_of u_slice1] 0]
set counts [dict create]
set overflow [dict create]
foreach place {band channels strip mouth notch_edge arm} {
  dict set counts $place 0
  dict set overflow $place 0
}
set excess 0
set file [open [expr {[file exists $folder/congestion.rpt] ? "$folder/congestion.rpt" : "/dev/null"}]]
while {[gets $file line] >= 0} {
  regexp {congestion:(\d+)} $line -> excess
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {($x1 + $x2) / 2 * [dbu 1.0]}]
  set y [expr {($y1 + $y2) / 2 * [dbu 1.0]}]
  if {$y < $band_high} {
    set place band
  } elseif {$y < $strip_low} {
    set place channels
  } elseif {$y < $strip_high} {
    set place [expr {$x >= $notch_x ? "strip" : "mouth"}]
  } elseif {abs($x - $notch_x) < [dbu 1.5]} {
    set place notch_edge
  } else {
    set place arm
  }
  dict incr counts $place
  dict incr overflow $place $excess
}
close $file

set out [open $folder/congestion.txt w]
foreach cut $cuts name {slice1_left slice2_left slice3_left mouth_right} {
  set strip 0
  set buses [dict create]
  set bits [dict create]
  set on_layers [dict create M2 0 M4 0 M6 0]
  if {[dict exists $strip_nets $cut]} {
    set strip [dict size [dict get $strip_nets $cut]]
    foreach net [dict keys [dict get $strip_nets $cut]] {
      set bus [bus_of $net]
      dict incr buses $bus
      if {$bus in {issue constants write}} { dict incr bits [bit_of $net] }
      foreach layer [dict keys [dict get $layers $cut $net]] { dict incr on_layers $layer }
    }
  }
  set band [expr {[dict exists $band_nets $cut] ? [dict size [dict get $band_nets $cut]] : 0}]
  puts $out [format "nets_at_%s strip %d band %d" $name $strip $band]
  puts $out [format "  by bus: %s" [lsort -stride 2 $buses]]
  puts $out [format "  by layer: %s" $on_layers]

  # a bit of a bus that crosses a cut on more than one net was split
  set split 0
  dict for {bit count} $bits { if {$count > 1} { incr split } }
  puts $out [format "  bus bits on more than one net: %d" $split]
}
dict for {place count} $counts {
  puts $out [format "congested_%s gcells %d overflow %d" $place $count [dict get $overflow $place]]
}

# the debug chain's gates, each of which should stand above its own slice
set gates [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^debug_chain\[(\d)\]} [string map {\\ {}} [$net getName]] -> stage]} continue
  if {$stage == 3} continue
  dict lappend gates $stage [microns [lindex [inst_centre [[$net getFirstOutput] getInst]] 0]]
}
foreach stage [lsort -integer -decreasing [dict keys $gates]] {
  set xs [lsort -real [dict get $gates $stage]]
  puts $out [format "debug_chain_%d gates %d x from %.1f to %.1f um" $stage [llength $xs] [lindex $xs 0] [lindex $xs end]]
}

# setup on the global routes, a first look at what routing will cost
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $folder/congestion_paths.rpt
puts $out [format "route_estimate_wns_ps %.1f" [worst_slack -max]]
puts $out [format "route_estimate_tns_ps %.1f" [total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  puts $out [format "route_estimate_path %.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
