source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/kelowna/clock.tcl

# Clock arrivals of the routed top at one corner, in a session of its own:
# the partitions' pins, the registers behind them by their views, and the
# top's register groups.
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/$::env(STAGE).odb
set_layer_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$::env(STAGE).spef]} {
  read_spef $build_dir/$::env(STAGE).spef
} else {
  follow_extraction
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set out [open $build_dir/reports/clock_$::env(STAGE)_[string tolower $corner].txt w]
set times {}
foreach partition {u_slice0 u_slice1 u_slice2 u_slice3 u_alc} {
  set pin [get_pins $partition/clk]
  set at [get_property $pin arrival_max_rise]
  set master [[[$block findInst $partition] getMaster] getName]
  set inside [insertion_delay $master $corner [get_property $pin slew_max_rise]]
  lappend times $at
  puts $out [format "pin %s %.1f ps, registers inside %.1f ps" $partition $at [expr {$at + $inside}]]
}
puts $out [format "pin_skew %.1f ps" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set group [$inst getGroup]
  set name [expr {$group eq "NULL" ? "rest" : [$group getName]}]
  if {[regexp {^scan_pipe_(in|out)_site\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> - chain]} { set name site[expr {$chain / 4}] }
  if {$name ni {mouth site0 site1 site2 site3}} { set name rest }
  dict lappend groups $name [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
dict for {name values} $groups {
  puts $out [format "registers %s %d mean %.1f from %.1f to %.1f ps" $name [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out
