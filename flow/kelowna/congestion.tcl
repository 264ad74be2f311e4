source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage placed

# A first global route of the placed design, before anything is tuned, to
# judge the strip. Nothing of it is kept.
set folder $build_dir/reports
global_route -allow_congestion -congestion_report_file $folder/congestion.rpt \
  -guide_file $folder/first_route.guide

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# strip and band, in database units
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strip_low [lindex [box_of u_slice0] 3]
set strip_high [lindex [box_of u_alc] 1]
set band_high [lindex [box_of u_slice0] 1]
set cuts {}
foreach slice {1 2 3} {
  lappend cuts [expr {[lindex [box_of u_slice$slice] 0] + 5 * $dbu}]
}

# nets whose horizontal guides cross each cut, in the strip and in the band
set strip_nets [dict create]
set band_nets [dict create]
set file [open $folder/first_route.guide]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $fields] != 5 || [lindex $fields 4] ni {M2 M4 M6}} continue
  lassign $fields x1 y1 x2 y2
  foreach cut $cuts {
    if {$x1 >= $cut || $x2 <= $cut} continue
    if {$y1 >= $strip_low && $y2 <= $strip_high + $dbu} { dict set strip_nets $cut $net 1 }
    if {$y2 <= $band_high} { dict set band_nets $cut $net 1 }
  }
}
close $file

# congested gcells and their overflow in tracks, by place
set notch_x [lindex [box_of u_slice1] 0]
set counts [dict create]
set overflow [dict create]
foreach place {band channels strip mouth notch_edge arm} {
  dict set counts $place 0
  dict set overflow $place 0
}
set excess 0
set file [open $folder/congestion.rpt]
while {[gets $file line] >= 0} {
  regexp {congestion:(\d+)} $line -> excess
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {($x1 + $x2) / 2 * $dbu}]
  set y [expr {($y1 + $y2) / 2 * $dbu}]
  if {$y < $band_high} {
    set place band
  } elseif {$y < $strip_low} {
    set place channels
  } elseif {$y < $strip_high} {
    set place [expr {$x >= $notch_x ? "strip" : "mouth"}]
  } elseif {abs($x - $notch_x) < 1.5 * $dbu} {
    set place notch_edge
  } else {
    set place arm
  }
  dict incr counts $place
  dict incr overflow $place $excess
}
close $file

set out [open $folder/congestion.txt w]
foreach cut $cuts slice {1 2 3} {
  set strip [expr {[dict exists $strip_nets $cut] ? [dict size [dict get $strip_nets $cut]] : 0}]
  set band [expr {[dict exists $band_nets $cut] ? [dict size [dict get $band_nets $cut]] : 0}]
  puts $out [format "nets_at_slice%d_left strip %d band %d" $slice $strip $band]
}
dict for {place count} $counts {
  puts $out [format "congested_%s gcells %d overflow %d" $place $count [dict get $overflow $place]]
}

# setup on the global routes, a first look at what routing will cost
estimate_parasitics -global_routing
puts $out [format "route_estimate_wns_ps %.1f" [worst_slack -max]]
puts $out [format "route_estimate_tns_ps %.1f" [total_negative_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  puts $out [format "route_estimate_path %.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
