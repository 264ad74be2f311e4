source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
open_netlist SS
set block [ord::get_db_block]

# outline in steps of the top's grid and in rows
lassign [make_outline 26 376] width height

# constant memory in the lower left corner, mirrored so that its pins face
# the logic, with the left edge's pins in the band above it
set memory [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set inst
}] 0]
place_macro -macro_name [$memory getName] -location {0 0} -orientation MY
$memory setPlacementStatus FIRM
set memory_width [microns [[$memory getMaster] getWidth]]
set memory_height [microns [[$memory getMaster] getHeight]]

# taps, then straps on M5 only, which are the block's supply pins
insert_taps
build_supply_grid M5

# right edge faces the sequencer
set sequencer [concat seq_valid [port_bits seq_pair] seq_stall]
place_pin_row $sequencer right M4 1.0 [expr {$height - 1.0}]

# left edge, above the memory: constant loads, then clock, reset, scan and
# the register port
set left [concat [port_bits cl_data] [port_bits cl_addr] cl_valid cl_ready clk rst_n scan_en \
  [port_bits scan_in] [port_bits scan_out] rac_req rac_we [port_bits rac_addr] [port_bits rac_wdata] \
  rac_ack [port_bits rac_rdata]]
place_pin_row $left left M4 [expr {$memory_height + $keepout}] [expr {$height - 0.5}]

# lower edge, towards the strip: station 1 outputs and the debug word in
set lower [concat [port_bits const_data] [port_bits dbg_rdata] [port_bits issue_ctl] \
  [port_bits write_ctl]]
place_pin_row $lower bottom {M5 M3} [expr {$memory_width + $keepout}] [expr {$width - 1.0}]

save_stage floorplan
report_placed_area $build_dir/reports/floorplan_area.txt
