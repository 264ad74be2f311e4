lassign $argv level out package views
if {$package eq ""} { set package rtl/common/kelowna_pkg.sv }
file mkdir $out

# libraries, slow corner
# The first threshold read gives the flip-flops, tie cells and the time unit.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds {LVT RVT SLVT}
foreach vt $thresholds {
  read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach kind {INVBUF SIMPLE AO OA} {
    read_liberty [glob $nldm/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib.gz]
  }
}
switch $level {
  slice { read_liberty $nldm/fakeregfile_128x64.lib }
  alc { read_liberty $nldm/fakeram_256x128.lib }
  kelowna { foreach view $views { read_liberty $view } }
}

# cells
# Flip-flops come from the first threshold and only where a scan twin of the
# same output polarity exists (DFFHQN to SDFH), so the layout can swap them.
# Scan cells, latches and the platform's small xp cells stay out.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}
lappend barred DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
lappend barred DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
if {$level ne "kelowna"} {
  # only the top's reset synchronizers have an asynchronous reset
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# sources
switch $level {
  slice { set folders {common slice} }
  alc { set folders {common alc} }
  kelowna { set folders {common top alc slice} }
  default { error "unknown level $level" }
}

# a partition with a timing view is that cell, and its RTL is not read
set boxes {}
foreach partition {alc slice} {
  if {$level ne "kelowna"} continue
  if {[lsearch -glob $views "*/${partition}_*.lib"] >= 0} {
    set folders [lsearch -all -inline -not -exact $folders $partition]
  } else {
    lappend boxes -blackbox $partition
  }
}
set sources [list $package]
foreach folder $folders {
  foreach file [lsort [glob -nocomplain rtl/$folder/*.sv]] {
    if {[file tail $file] ne "kelowna_pkg.sv"} { lappend sources $file }
  }
}
# A layout base takes older copies of some RTL files, each in place of the
# file of the same name.
if {[info exists ::env(SYNTH_REPLACE)]} {
  foreach file $::env(SYNTH_REPLACE) {
    set index [lsearch -glob $sources "*/[file tail $file]"]
    if {$index < 0} { error "no RTL file for $file to replace" }
    lset sources $index $file
  }
}
if {$level eq "kelowna"} {
  read_rtl -top kelowna {*}$boxes $sources
  set resets {rst_n rst_reg_n}
} else {
  read_rtl -top $level $sources
  set resets rst_n
}

# registers stay as written, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# Port budgets count from the mean clock arrival at the registers, so no
# clock tree may shift the port paths here.
set_layout_estimate -figures {latency 0}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# A late derate 5% above the constraints' leaves room for what placement and
# routing lose on the longest paths.
set_timing_derate -late 1.10 -cell_delay

if {[info exists ::env(SYNTH_THREADS)]} {
  set_thread_count $::env(SYNTH_THREADS)
} else {
  set_thread_count 4
}
synthesize -effort high

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 50 -group_path_count 5 > $out/paths.txt
write_netlist $out/synth.v
