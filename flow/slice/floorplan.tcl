source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
open_netlist SS
set block [ord::get_db_block]

# Outline in steps of the top's grid and in rows. The routed cells, taps
# and memories of the grown netlist (10,370 um2) fill 55% of 400 rows. The
# row count is a multiple of eight, which keeps the memories flush with the
# upper edge and their pins on M4 tracks.
lassign [make_outline 101 400] width height

# register-file row under the upper edge
# Each lane holds even xy, even zw, odd xy and odd zw from left to right. The
# first of each pair is mirrored so that both pin edges face the channel
# between them, and neighbouring pairs stand back to back.
set macros [lsort -command compare_by_numbers [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set inst
}]]
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set pair_pitch [expr {$width / 8}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set site 0.054
set macro_y [expr {floor(($height - $macro_height) / 0.048) * 0.048}]

# The second macro of a pair is moved left onto the site grid, so that its
# obstructions on M1 to M3 stay a spacing clear of the next pair's.
set position 0
foreach inst $macros {
  set pair [expr {$position / 2}]
  if {$position % 2 == 0} {
    set x [expr {round($pair * $pair_pitch / $site) * $site}]
    set orientation MY
  } else {
    set x [expr {floor((($pair + 1) * $pair_pitch - $macro_width - 0.018) / $site) * $site}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr position
}

# M5 is blocked over the memories' pin edges. The memory pins are small M4
# squares, some flush with the memory's own M4 supply rails. Dropped onto
# from M5 right at the edge, a pin's wire is too short for the minimum area
# of M4, and the router's patch then runs into those rails. Without M5
# there, each pin is reached along M4 from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - [dbu 0.04]}] [$box yMin] [expr {$edge + [dbu 0.04]}] [dbu $height]
}

# taps, then straps on M5 and M6, the upper ones the block's supply pins
insert_taps

# The pin channels keep no rows. Each takes the wires of 420 memory pins,
# and cells there left the global route over capacity at the channels.
set channels {}
for {set pair 0} {$pair < 8} {incr pair} {
  set left [dbu [expr {$pair * $pair_pitch + $macro_width}]]
  lappend channels [list $left [expr {$left + [dbu $channel]}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach span $channels {
    lassign $span left right
    if {[$box xMin] < $left || [$box xMax] > $right} continue
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
          && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    break
  }
}

# Each memory draws some 14 mA at the workload. The core straps alone, one
# pair or two over each memory, left 1.3% of drop at the memories' centres,
# where the limit is 1%. With straps of their own over the memories, the
# dense buffers in the rows just below them still drew 1.2% along the M1
# and M2 rails between M5 straps 5.4 um apart, so these stand 2.7 um apart.
build_supply_grid M6 2.16 2.7

# upper edge: control in and debug out, each lane's scan pins at the ends of
# its quarter, clock at the centre
set quarter [expr {$width / 4}]
set upper [concat [port_bits issue_ctl] [port_bits write_ctl] rst_n scan_en [port_bits dbg_rdata] \
  [port_bits const_data]]
set share [expr {([llength $upper] + 3) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {$lane * $quarter}]
  set right [expr {($lane + 1) * $quarter}]
  place_pin_row "scan_in\[$lane\]" top M5 [expr {$left + 0.5}] [expr {$left + 1.5}]
  place_pin_row [lrange $upper [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]] top M5 \
    [expr {$left + 2.0}] [expr {$right - 2.0}]
  place_pin_row "scan_out\[$lane\]" top M5 [expr {$right - 1.5}] [expr {$right - 0.5}]
}
set middle [expr {$width / 2}]
place_pin_row clk top M5 [expr {$middle - 0.25}] [expr {$middle + 0.25}]

# lower edge: each lane's operands and results under its own macros, the
# operand words of one source and then one result word in turn
set operands [port_bits opnd_data]
set results [port_bits res_data]
set lanes [expr {[llength $results] / 128}]
set lane_width [expr {$width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  for {set value 0} {$value < 4} {incr value} {
    set first [expr {384 * $lane + 96 * $value}]
    lappend pins {*}[lrange $operands $first [expr {$first + 95}]]
    set first [expr {128 * $lane + 32 * $value}]
    lappend pins {*}[lrange $results $first [expr {$first + 31}]]
  }
  set left [expr {$lane * $lane_width + 0.5}]
  set right [expr {($lane + 1) * $lane_width - 0.5}]
  if {$right > $middle - 1.0 && $left < $middle} { set right [expr {$middle - 1.0}] }
  if {$left < $middle + 1.0 && $right > $middle} { set left [expr {$middle + 1.0}] }
  place_pin_row $pins bottom {M5 M3} $left $right
}
place_pin_row [port_bits opnd_valid] bottom M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}]

save_stage floorplan
report_placed_area $build_dir/reports/floorplan_area.txt
