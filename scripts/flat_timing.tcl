set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
file mkdir $out_dir

# Without parasitics the run only shows that the script works on the
# netlists at hand. Its figures are not the flat timing of the design.
set trial [expr {$parasitics eq "none"}]
set tag [expr {$trial ? "TRIAL without parasitics, not the flat timing check:" : "flat timing"}]

set partitions {u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_alc alc}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set clock_target 15.0
set register_target 30.0

proc note {text} {
  puts $text
  puts $::summary $text
}
set summary [open $out_dir/summary.txt w]

# inputs
set netlists {}
set spefs {}
foreach level {kelowna slice alc} {
  lappend netlists $signoff_dir/$level/layout/final.v
  dict set spefs $level $signoff_dir/$level/parasitics/$corner.spef
}
set libraries {}
foreach group {INVBUF AO OA SIMPLE SEQ} {
  foreach vt {R L SL} {
    lappend libraries [lindex [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
# memories have a typical view only, read at every corner
lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set sdc constraints/kelowna_$mode.sdc

set needed [concat $netlists $libraries [list $sdc]]
if {!$trial} { set needed [concat $needed [dict values $spefs]] }
set missing {}
foreach file $needed {
  if {$file eq "" || ![file readable $file]} { lappend missing [expr {$file eq "" ? "a $corner library of the kit" : $file}] }
}
if {[llength $missing]} {
  foreach file $missing { note "FAIL flat timing $mode $corner: missing input $file" }
  note "FLAT TIMING FAIL $mode $corner: [llength $missing] inputs missing, nothing was timed"
  close $summary
  exit 2
}

suppress_msg 1212
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design kelowna

# parasitics of the top, then of each partition copy at its instance
proc read_parasitics {} {
  if {$::trial} return
  read_spef [dict get $::spefs kelowna]
  foreach {instance level} $::partitions {
    read_spef -path $instance [dict get $::spefs $level]
  }
}
read_parasitics

# The constraints measure their port budgets from the mean clock arrival,
# which needs the built tree and the parasitics, and a load set after the
# parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# The partitions' own constraints give their memories, which have a typical
# view only, twice the standard cells' derate.
foreach memory {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# In the flat netlist the allocator's register-port inputs are hierarchical
# pins and no endpoints, so the constraints' bound on the crossing into the
# allocator is dropped. It is set again through those pins.
if {$mode eq "func"} {
  set towards_core [get_pins {u_alc/rac_req u_alc/rac_we u_alc/rac_addr[*] u_alc/rac_wdata[*]}]
  set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency \
    -from [get_clocks clk_reg] -through $towards_core
  set_false_path -hold -from [get_clocks clk_reg] -through $towards_core
}

proc ps {seconds} { sta::time_sta_ui $seconds }

# clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    lappend times [ps [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  foreach value $values { set worst [expr {max($worst, abs($value - $mean))}] }
  list $mean $worst
}

set failures 0
proc judge {ok text} {
  if {$::trial} {
    note "$::tag $text"
  } elseif {$ok} {
    note "flat timing $::mode $::corner: $text"
  } else {
    note "FAIL flat timing $::mode $::corner: $text"
    incr ::failures
  }
}

# slack
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  set slack [ps [sta::worst_slack_cmd $side]]
  judge [expr {$slack >= 0}] [format "worst %s slack %.1f ps" $name $slack]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out_dir/${name}_paths.rpt
}

# clock at the partition clock pins
# A partition's clock pin is a hierarchical pin in the flat netlist, so the
# arrival is taken at the cells that its net reaches inside the partition,
# the root of the partition's own tree.
set pin_arrivals {}
set labels {}
foreach {instance level} $partitions {
  set times {}
  set net [get_nets -quiet $instance/clk]
  if {![llength $net]} {
    judge 0 "no net $instance/clk"
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    judge 0 "no clock arrival at $instance/clk"
    continue
  }
  set mean [lindex [spread $times] 0]
  lappend pin_arrivals $mean
  lappend labels [format "%s %.1f" $instance $mean]
}
if {[llength $pin_arrivals] > 1} {
  set skew [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
  set text [format "partition clock pins %s ps, spread %.1f ps (target %.0f)" [join $labels ", "] $skew $clock_target]
  if {$mode eq "func"} {
    judge [expr {$skew <= $clock_target}] $text
  } else {
    note "$tag $mode $corner: $text, judged in the func mode only"
  }
}

# registers on the port paths of each slice site
# The clock, the reset and the scan ports reach nearly every register, so
# they are left out.
foreach instance $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[regexp {^(clk|rst_n|scan_)} [get_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set registers [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set times {}
  set seen {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || ![string match {[DS]*F*} [get_property $cell ref_name]]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $cell] {
      if {[get_name $pin] ne "CLK"} continue
      set time [arrival $pin]
      if {$time ne ""} { lappend times $time }
    }
  }
  if {![llength $times]} {
    judge 0 "no port registers found at $instance"
    continue
  }
  lassign [spread $times] mean worst
  set text [format "%s port registers: %d, mean arrival %.1f ps, within %.1f ps of it (target %.0f)" \
    $instance [llength $times] $mean $worst $register_target]
  if {$mode eq "func"} {
    judge [expr {$worst <= $register_target}] $text
  } else {
    note "$tag $mode $corner: $text, judged in the func mode only"
  }
}

# worst slack through each group of partition ports at every site, for
# the port budgets
set port_groups {
  slice control {issue_ctl* const_data* write_ctl*}
  slice debug {dbg_rdata*}
  slice operands {opnd_valid* opnd_data*}
  slice results {res_data*}
  slice scan {scan_in* scan_out*}
  alc pair {seq_valid seq_pair*}
  alc stall {seq_stall}
  alc constant_load {cl_valid cl_addr* cl_data*}
  alc constant_ready {cl_ready}
  alc debug {dbg_rdata*}
  alc control {issue_ctl* const_data* write_ctl*}
  alc scan {scan_in* scan_out*}
}
proc worst_through {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set worst ""
  foreach end $ends {
    # the property is in the user's unit already
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set ports [open $out_dir/ports.csv w]
puts $ports "level,group,site,setup_ps,hold_ps"
foreach {level group patterns} $port_groups {
  foreach instance [expr {$level eq "slice" ? $slices : "u_alc"}] {
    set pins {}
    foreach pattern $patterns { set pins [concat $pins [get_pins -quiet $instance/$pattern]] }
    if {![llength $pins]} {
      judge 0 "no pins $patterns at $instance"
      continue
    }
    set values {}
    foreach side {max min} {
      if {$side eq "max" && $corner ne "SS"} {
        lappend values -
        continue
      }
      set slack [worst_through $pins $side]
      lappend values [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    puts $ports [join [concat $level $group $instance $values] ,]
  }
}
close $ports
note "$tag $mode $corner: worst slack through each partition port group written to ports.csv"

if {$trial} {
  note "FLAT TIMING TRIAL $mode $corner: the script ran on netlists without parasitics; no result is claimed"
} elseif {$failures} {
  note "FLAT TIMING FAIL $mode $corner: $failures targets missed"
} else {
  note "FLAT TIMING PASS $mode $corner"
}
close $summary
exit [expr {$failures ? 1 : 0}]
