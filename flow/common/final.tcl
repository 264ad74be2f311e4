source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/checks.tcl
# the last stage before this one: fill, or a level's ECO round
open_modes [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "fill"}]
set ::clock_tree_built 1
read_constraints func $::env(SDC)
read_constraints shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# The database and DEF are written before extraction, which drops the
# router's patches. A level's fences guide placement only: the database
# keeps them for the reports that group registers by them, and the DEF that
# is handed over, and signed off, has none.
write_db $::build_dir/final.odb
if {[info exists ::handoff_without_fences] && $::handoff_without_fences} { drop_fences }
write_def $::build_dir/final.def

# layout
check_placement -verbose
macro_findings
supply_findings
wiring_findings
set markers [drc_markers $build_dir/reports/route_drc.rpt]
if {$markers > 0} { finding routing drc $markers }
foreach {item count} [hook routed_faults $build_dir/reports] {
  if {$count > 0} { finding routing $item $count }
}

# timing on the extracted wires
extract_routed final
foreach mode {func shift} {
  set_mode $mode
  unconstrained $mode
}
set_mode func
slack_findings
limit_findings
report_stage_timing final
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_limits.rpt
report_placed_area $build_dir/reports/final_area.txt

write_findings $build_dir/reports/final_findings.txt
