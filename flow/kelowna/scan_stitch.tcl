source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/strip.tcl
open_stage place_global

# Orders a chain out along x and back, in bands of x, taking the lower half
# of each band on the way out and the upper half on the way back, so that
# it starts and ends at the left edge where its ports are.
proc out_and_back {flops band} {
  set bands {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    dict lappend bands [expr {$x / $band}] [list $x $y $inst]
  }
  set out {}
  set back {}
  set turn 0
  foreach key [lsort -integer [dict keys $bands]] {
    set points [lsort -integer -index 1 [dict get $bands $key]]
    set half [expr {[llength $points] / 2}]
    set lower [lsort -integer -index 0 [lrange $points 0 $half-1]]
    set upper [lsort -integer -index 0 [lrange $points $half end]]
    if {$turn % 2} {
      set lower [lreverse $lower]
      set upper [lreverse $upper]
    }
    foreach point $lower { lappend out [lindex $point 2] }
    set back [concat [lmap point $upper { lindex $point 2 }] $back]
    incr turn
  }
  concat $out $back
}

proc place_at_port {inst port_name} {
  set pin [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus PLACED
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  $net getName
}

# The top's chains, by clock. Flops of one clock are dealt to its chains in
# turn along x, so every chain runs the length of the die and ends where it
# started. SDFH gives only QN, so a chain of odd length ends on an inverter
# and one of even length on a buffer, and each passes its input through
# unchanged. Both ends get a cell at their port, as every port has.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set domains {}
  foreach inst [scan_flops] { dict lappend domains [clock_of $inst] $inst }

  foreach {clock chains} $::scan_chains {
    if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
    set flops [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
      concat [inst_centre $inst] [list $inst]
    }]]
    set members [lrepeat [llength $chains] {}]
    set index 0
    foreach point $flops {
      set slot [expr {$index % [llength $chains]}]
      lset members $slot [concat [lindex $members $slot] [list [lindex $point 2]]]
      incr index
    }

    foreach chain $chains group $members {
      set order [out_and_back $group $band]
      foreach pattern $::scan_avoid_last {
        if {[string match $pattern [[lindex $order end] getName]]} {
          set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
      }

      # the input's port buffer, which had no load when the ports were buffered
      set previous [odb::dbNet_create $block scan_in_buffered_$chain]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
      [$buffer findITerm A] connect [port_net scan_in\[$chain\]]
      [$buffer findITerm Y] connect $previous
      place_at_port $buffer scan_in\[$chain\]

      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$flop getName]_scan]
          [$flop findITerm QN] connect $previous
        }
      }
      set out [replace_port_driver scan_out\[$chain\]]
      set cell [expr {[llength $order] % 2 ? "INVx3_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
      set driver [odb::dbInst_create $block [$db findMaster $cell] scan_out_driver_$chain]
      [$driver findITerm A] connect $previous
      [$driver findITerm Y] connect $out
      place_at_port $driver scan_out\[$chain\]
      puts "scan: chain $chain ($clock) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
    dict unset domains $clock
  }
  if {[dict size $domains]} { error "scan flops on no chain: [dict keys $domains]" }
}

# Each slice chain crosses the strip between two plain flip-flops of clk on
# its way in and two on its way out, which the RTL declares: one at the left
# edge beside its port and one above the slice beside its pin. They are
# placed there, and stand on no chain of the top's own.
set keepout 0.54

proc pipeline_flop {stage chain} {
  # the database keeps the netlist's escapes in the names
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "scan_pipe_${stage}\[$chain\]" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "scan: [llength $found] flip-flops for scan_pipe_${stage}\[$chain\]" }
  lindex $found 0
}

# The inverter that synthesis puts between an edge flop's QN and its
# scan_out port goes with the flop. Left where global placement put it, the
# path to scan_out[14] ran from the left edge to x = 370 um and back. The
# other pipeline flops' inverters stay where global placement put them, on
# the long wires of the chains.
proc output_inverter {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} { return {} }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $flop} { lappend sinks [$iterm getInst] }
  }
  if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} { return {} }
  set sink [lindex $sinks 0]
  if {![string match INV* [[$sink getMaster] getName]]} { return {} }
  return $sink
}

proc place_pipeline_flop {flop x y {with_inverter 0}} {
  set block [ord::get_db_block]
  set width [[$flop getMaster] getWidth]
  set cells [list $flop]
  $flop setLocation [expr {max($x - $width / 2, 0)}] $y
  $flop setPlacementStatus PLACED
  set inverter [expr {$with_inverter ? [output_inverter $flop] : ""}]
  if {$inverter ne ""} {
    $inverter setLocation {*}[$flop getLocation]
    $inverter setPlacementStatus PLACED
    lappend cells $inverter
  }

  # a flop above a slice joins the fence that covers its place
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach cell $cells { $group addInst $cell }
        break
      }
    }
  }
  return [expr {[llength $cells] - 1}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_scan_pipeline {slices chains_per_slice} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set placed 0
  set inverters 0
  for {set slice 0} {$slice < $slices} {incr slice} {
    set inst [$block findInst u_slice$slice]
    set site_y [expr {[[$inst getBBox] yMax] + [dbu $::keepout] + $row_height}]
    for {set index 0} {$index < $chains_per_slice} {incr index} {
      set chain [expr {$slice * $chains_per_slice + $index}]
      lassign [pin_centre [$inst findITerm scan_in\[$index\]]] in_x -
      lassign [pin_centre [$inst findITerm scan_out\[$index\]]] out_x -
      lassign [port_point scan_in\[$chain\]] x y
      place_pipeline_flop [pipeline_flop in_edge $chain] $x $y
      place_pipeline_flop [pipeline_flop in_site $chain] $in_x $site_y
      place_pipeline_flop [pipeline_flop out_site $chain] $out_x $site_y
      lassign [port_point scan_out\[$chain\]] x y
      incr inverters [place_pipeline_flop [pipeline_flop out_edge $chain] $x $y 1]
      incr placed 4
    }
  }
  puts "scan: $placed pipeline flops of the slices' chains placed, $inverters inverters beside the edge ones"
}

stitch_top_chains
place_scan_pipeline 4 4

save_stage scan_stitch
