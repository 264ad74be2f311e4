set macro_masters {}
set partitions {slice alc}

# routing
# M8 and M9 carry the supply mesh only.
set min_layer M2
set max_layer M7
set min_clock_layer M4
set strip_adjustment 0.1

# global placement
set place_density 0.60

# The fences of the top's register groups guide placement only; the DEF that
# is handed over leaves them out (flow/common/final.tcl).
set handoff_without_fences 1

# scan
# The top's own chains follow the partitions' on the scan ports, two of clk
# flip-flops and one of clk_reg flip-flops. The acknowledge synchronizer's
# first stage must not end a chain.
set scan_chains {clk {18 19} clk_reg {20}}
set scan_avoid_last {*u_ack_sync.meta*}
# The RTL's scan pipeline of the slices' chains and the two flip-flops of each
# reset synchronizer stay plain flip-flops.
set scan_skip {{^scan_pipe_} {^u_core_reset\.} {^u_reg_reset\.}}

source [file dirname [info script]]/../common/platform.tcl

# partition views
# Each partition hands over its abstract and one Liberty view per corner,
# which are read beside the kit's cells. VIEW_DIR names another folder of
# timing views, such as views of a partition taken before it is routed.
set partition_dir [file dirname $build_dir]
foreach partition $partitions {
  lappend cell_lefs $partition_dir/$partition/abstract/$partition.lef
}

proc view_file {partition corner} {
  set name ${partition}_[string tolower $corner].lib
  if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} { return $::env(VIEW_DIR)/$name }
  return $::partition_dir/$partition/abstract/$name
}

rename liberty_files kit_liberty_files
proc liberty_files {corner} {
  set files [kit_liberty_files $corner]
  foreach partition $::partitions { lappend files [view_file $partition $corner] }
  return $files
}

# Estimates from the clock tree on follow the extraction rules. With the
# layers' own values a wire of the trunk's wide rule takes the resistance of
# a narrow one: the estimate put slice 3's clock pin at 477 ps where the
# extraction gives 320.
proc follow_extraction {} {
  set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
}

# The routed top is timed on OpenROAD's extraction of its DEF, the wires
# that the sign-off reads, and the port budgets then count again from the
# registers' mean arrival on those wires.
proc extract_routed {name} {
  set def $::build_dir/extract_$name.def
  set spef $::build_dir/$name.spef
  write_def $def
  set lefs [concat [list $::tech_lef] $::cell_lefs]
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec env LEFS=$lefs DEF=$def SPEF=$spef PLATFORM_DIR=$::platform_dir RULES=$::platform_dir/rcx_patterns.rules \
    $openroad -threads $::env(THREADS) -exit $::env(FLOW_DIR)/common/extract.tcl \
    > $::build_dir/logs/extract_$name.log 2>@1
  read_parasitics $spef
  follow_tree
}

# The kit gives M8 and M9 no resistance, which the supply analysis refuses.
rename set_layer_values kit_layer_values
proc set_layer_values {} {
  kit_layer_values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
