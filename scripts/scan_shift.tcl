# gate-level netlist of a placed or routed level, for the scan shift simulation
set platform_dir $::env(PLATFORM_DIR)

read_lef [lindex [lsort [glob $platform_dir/lef/asap7_tech_*.lef]] 0]
foreach vt {R L SL} {
  read_lef [lindex [lsort [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_def $::env(DEF)

# An inner net that bears a port's name is written as that port, which shorts
# the two in the netlist. It is renamed here and reported as a fault.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    puts "name clash: inner net $name is not the net of port $name"
    $net rename [string map {[ _ ] {}} $name]_inner
  }
}

write_verilog $::env(NETLIST)
