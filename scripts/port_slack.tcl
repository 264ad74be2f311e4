set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set out $::env(OUT)
file mkdir [file dirname $out]

set partitions {u_slice0 slice u_slice1 slice u_slice2 slice u_slice3 slice u_alc alc}

# inputs, as for the flat timing check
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
set sdc constraints/kelowna_func.sdc

set missing 0
foreach file [concat $netlists [dict values $spefs] $libraries [list $sdc]] {
  if {$file eq "" || ![file readable $file]} {
    puts "PORT SLACK FAIL $corner: missing input [expr {$file eq "" ? "a $corner library of the kit" : $file}]"
    incr missing
  }
}
if {$missing} { exit 2 }

suppress_msg 1212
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

# The port budgets need the built tree and the parasitics, and the load
# that the constraints set is timed right only once the parasitics are
# read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

foreach memory {fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# The bound on the crossing into the allocator names hierarchical pins,
# which are no endpoints in the flat netlist, so it is set again through them.
set towards_core [get_pins {u_alc/rac_req u_alc/rac_we u_alc/rac_addr[*] u_alc/rac_wdata[*]}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency \
  -from [get_clocks clk_reg] -through $towards_core
set_false_path -hold -from [get_clocks clk_reg] -through $towards_core

# port groups of the top
set scan_in_core {}
set scan_out_core {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend scan_in_core "scan_in\[$chain\]"
  lappend scan_out_core "scan_out\[$chain\]"
}
set port_groups [list \
  sequencer_pair in {seq_valid seq_pair[*]} \
  sequencer_stall out {seq_stall} \
  operands_s0 out {opnd_valid_s0[*] opnd_data_s0[*]} \
  operands_s1 out {opnd_valid_s1[*] opnd_data_s1[*]} \
  operands_s2 out {opnd_valid_s2[*] opnd_data_s2[*]} \
  operands_s3 out {opnd_valid_s3[*] opnd_data_s3[*]} \
  results_s0 in {res_data_s0[*]} \
  results_s1 in {res_data_s1[*]} \
  results_s2 in {res_data_s2[*]} \
  results_s3 in {res_data_s3[*]} \
  constant_load in {cload_valid cload_addr[*] cload_data[*]} \
  constant_ready out {cload_ready} \
  register_request in {reg_req reg_we reg_addr[*] reg_wdata[*]} \
  register_response out {reg_ack reg_rdata[*]} \
  resets in {rst_n rst_reg_n} \
  scan_enable in {scan_en} \
  scan_in_clk in $scan_in_core \
  scan_out_clk out $scan_out_core \
  scan_in_clk_reg in {scan_in[20]} \
  scan_out_clk_reg out {scan_out[20]} \
]

# worst path of each path group from an input or to an output
proc worst {ports direction side} {
  set key [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  set pin ""
  foreach end $ends {
    # the property is in the user's unit already
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set far [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
      set pin [get_full_name $far]
    }
  }
  if {$slack eq ""} { return {none -} }
  list [format %.1f $slack] $pin
}

set csv [open $out.part w]
puts $csv "group,direction,ports,setup_ps,setup_pin,hold_ps,hold_pin,slew_ps"
set failures 0
foreach {group direction patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    puts "PORT SLACK FAIL $corner: no ports $patterns"
    incr failures
    continue
  }
  lassign [worst $ports $direction max] setup setup_pin
  lassign [worst $ports $direction min] hold hold_pin
  set slew 0.0
  foreach port $ports { set slew [expr {max($slew, [get_property $port slew_max])}] }
  puts $csv [join [list $group $direction [llength $ports] $setup $setup_pin $hold $hold_pin [format %.1f $slew]] ,]
  puts "port slack $corner: $group ([llength $ports] ports) setup $setup, hold $hold ps"
}
close $csv

if {$failures} {
  puts "PORT SLACK FAIL $corner: $failures groups without ports"
  exit 1
}

# the files that were read, for the notes that quote this run
set inputs [open $out.inputs w]
puts $inputs [join [concat $netlists [dict values $spefs] [list $sdc]] \n]
close $inputs
file rename -force $out.part $out
puts "PORT SLACK DONE $corner: $out"
exit 0
