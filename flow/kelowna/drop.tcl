# The router's own static drop analysis of the top's rows, at the typical
# corner, on a stage's database (STAGE, default final). It is a quick
# estimate between layouts, not the sign-off's drop: the partitions draw no
# current here and the cells' power comes from the timer's default
# activity, so its figures read lower than the sign-off's (4.9% and 5.6%
# against 6.1% and 8.5% on the layout of signoff-kelowna-5). It writes each
# net's pin voltages and the ten worst 10 um squares to reports/.
source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_libraries {TT}
read_db $::build_dir/$stage.odb
read_sdc $::env(SDC)
set_layer_values
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set supply 0.7
set out [open $::build_dir/reports/${stage}_drop.txt w]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set file $::build_dir/reports/${stage}_drop_$net.csv
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $file
  # worst drop in each 10 um square, from the pin voltages
  set in [open $file]
  gets $in header
  if {[lindex [split $header ,] end] ne "Voltage"} { error "drop: unexpected header in $file: $header" }
  set squares [dict create]
  set pins 0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] - - - x y v
    if {![string is double -strict $v]} { error "drop: unread line in $file: $line" }
    set drop [expr {abs($v - $volts) * 1000.0}]
    set key "[expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]"
    if {![dict exists $squares $key] || [dict get $squares $key] < $drop} { dict set squares $key $drop }
    incr pins
  }
  close $in
  if {$pins == 0} { error "drop: no pins in $file" }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $squares]
  set worst [lindex $ranked 1]
  puts $out [format "%s: worst %.1f mV (%.2f%% of %.2f V) over %d pins" $net $worst [expr {$worst / (10.0 * $supply)}] $supply $pins]
  foreach {key drop} [lrange $ranked 0 19] {
    lassign $key x y
    puts $out [format "  %s square (%d, %d) um: %.1f mV" $net $x $y $drop]
  }
}
close $out
puts [exec cat $::build_dir/reports/${stage}_drop.txt]
