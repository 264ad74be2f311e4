source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
open_netlist SS
set block [ord::get_db_block]

# outline in steps of the top's grid and in rows
lassign [make_outline 101 376] width height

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
set position 0
foreach inst $macros {
  set pair [expr {$position / 2}]
  if {$position % 2 == 0} {
    set x [expr {$pair * $pair_pitch}]
    set orientation MY
  } else {
    set x [expr {$pair * $pair_pitch + $macro_width + $channel}]
    set orientation R0
  }
  set x [expr {round($x / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr position
}

# taps, then straps on M5 and M6, the upper ones the block's supply pins
insert_taps
build_supply_grid M6

# upper edge: control in and debug out, each lane's scan pins at the ends of
# its quarter, clock at the centre
set quarter [expr {$width / 4}]
set upper [concat [port_bits issue_ctl] [port_bits write_ctl] rst_n scan_en [port_bits dbg_rdata] \
  [port_bits const_data]]
set share [expr {([llength $upper] + 3) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {$lane * $quarter}]
  set right [expr {($lane + 1) * $quarter}]
  place_pin_row "scan_in\[$lane\]" top M5 [expr {$left + 0.5}] [expr {$left + 1.5}] 1
  place_pin_row [lrange $upper [expr {$lane * $share}] [expr {($lane + 1) * $share - 1}]] top M5 \
    [expr {$left + 2.0}] [expr {$right - 2.0}] 1
  place_pin_row "scan_out\[$lane\]" top M5 [expr {$right - 1.5}] [expr {$right - 0.5}] 1
}
set middle [expr {$width / 2}]
place_pin_row clk top M5 [expr {$middle - 0.25}] [expr {$middle + 0.25}] 1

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
  place_pin_row $pins bottom {M5 M3} $left $right 1
}
place_pin_row [port_bits opnd_valid] bottom M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] 1

save_stage floorplan
report_placed_area $build_dir/reports/floorplan_area.txt
