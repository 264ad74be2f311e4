set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT)
file mkdir $out_dir

set partitions {u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_alc alc}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# inputs, as in the flat timing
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
lappend libraries $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set sdc constraints/kelowna_func.sdc

set missing 0
foreach file [concat $netlists $libraries [dict values $spefs] [list $sdc]] {
  if {$file eq "" || ![file readable $file]} {
    puts "edge slack $corner: missing input [expr {$file eq "" ? "a $corner library of the kit" : $file}]"
    incr missing
  }
}
if {$missing} {
  puts "EDGE SLACK FAIL $corner: $missing inputs missing, nothing was timed"
  exit 2
}

set record [open $out_dir/inputs.txt w]
foreach file [concat $netlists [dict values $spefs] [list $sdc] $libraries] { puts $record $file }
close $record

suppress_msg 1212 1551
foreach library $libraries { read_liberty $library }
foreach netlist $netlists { read_verilog $netlist }
link_design kelowna

proc read_parasitics {} {
  read_spef [dict get $::spefs kelowna]
  foreach {instance level} $::partitions {
    read_spef -path $instance [dict get $::spefs $level]
  }
}
read_parasitics

# The constraints need the built tree and the parasitics for their mean
# clock arrival, and a load set after the parasitics needs them read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

foreach memory {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# station registers by their names in the top's netlist
set last_stage -1
foreach cell [get_cells -quiet write_stage*] {
  if {[regexp {^write_stage\[(\d+)\]\[} [get_full_name $cell] -> stage]} {
    set last_stage [expr {max($last_stage, $stage)}]
  }
}
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(issue_station|const_station|write_station)\[} $name]} {
    set kind station1
  } elseif {[regexp {^write_stage\[(\d+)\]\[} $name -> stage] && $stage == $last_stage} {
    set kind staging_last
  } elseif {[regexp {^(site_issue|site_const)\[(\d)\]\[} $name -> field site]} {
    set kind station2_$site
  } elseif {[regexp {^site_write\[(\d)\]\[} $name -> site]} {
    set kind write_copy_$site
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    dict lappend registers $kind/[get_name $pin] $pin
  }
}
set kinds {station1/CLK station1/D staging_last/CLK}
foreach instance $slices {
  set k [string index $instance end]
  lappend kinds station2_$k/CLK station2_$k/D write_copy_$k/CLK write_copy_$k/D
}
foreach kind $kinds {
  if {![dict exists $registers $kind]} {
    puts "EDGE SLACK FAIL $corner: no register pins $kind in the top's netlist"
    exit 2
  }
}

# worst path of one side, or an empty list where none is timed
proc worst {side arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

set csv [open $out_dir/edge_slack.csv w]
puts $csv "corner,group,site,side,slack_ps,startpoint,endpoint"
set empty 0
proc record {group site arguments} {
  foreach side {max min} {
    set found [worst $side $arguments]
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    if {![llength $found]} {
      puts $::csv [join [list $::corner $group $site $name none - -] ,]
      puts "edge slack $::corner: no $name path for $group at $site"
      incr ::empty
      continue
    }
    lassign $found slack start end
    puts $::csv [join [list $::corner $group $site $name [format %.1f $slack] $start $end] ,]
  }
}

# the operand edge, at the top's ports and at the slice's pins
foreach instance $slices {
  set k [string index $instance end]
  record results $instance [list -from [get_ports res_data_s$k*]]
  record operands $instance [list -to [get_ports "opnd_valid_s$k* opnd_data_s$k*"]]
  record results_pins $instance [list -through [get_pins $instance/res_data*]]
  record operands_pins $instance [list -through [get_pins "$instance/opnd_valid* $instance/opnd_data*"]]
}

# the bundles from the allocator to each slice
record allocator_to_station1 u_alc [list -through [get_pins "u_alc/issue_ctl* u_alc/const_data* u_alc/write_ctl*"] \
  -to [dict get $registers station1/D]]
foreach instance $slices {
  set k [string index $instance end]
  record station1_to_station2 $instance \
    [list -from [dict get $registers station1/CLK] -to [dict get $registers station2_$k/D]]
  record staging_to_write_copy $instance \
    [list -from [dict get $registers staging_last/CLK] -to [dict get $registers write_copy_$k/D]]
  record station2_to_slice $instance \
    [list -from [concat [dict get $registers station2_$k/CLK] [dict get $registers write_copy_$k/CLK]] \
       -through [get_pins "$instance/issue_ctl* $instance/const_data* $instance/write_ctl*"]]
}
close $csv

if {$empty} {
  puts "EDGE SLACK FAIL $corner: $empty queries found no path"
  exit 1
}
puts "EDGE SLACK DONE $corner: written to $out_dir/edge_slack.csv"
