source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# Logic ECO on the routed top. The layout is built from the register port of
# flow/kelowna/base, and this stage takes it to the RTL's:
#   1. IDLE starts on the registered request alone, so request_seen goes.
#      An inverter takes its place in the scan chain, since every scan
#      flip-flop inverts and the chain must keep its parity;
#   2. WAKE (state 100) goes to SETTLE (101) instead of DRAIN (011). SETTLE
#      already goes to DRAIN, as every state above DRAIN did, so only
#      state[2] and state[1] take a new next state:
#        wake = rst_n & state == 100
#        state[2].D = !rst_n | wake
#        state[1].D = base state[1].D & !wake
# Every net that the patch reads is checked against the base netlist first.
# The equivalence check of the routed netlist against the RTL proves the result.
open_modes eco
follow_tree
remove_fillers

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "logic eco: no instance $name" }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "logic eco: no pin $pin on [$inst getName]" }
  return $iterm
}

proc net_at {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} { error "logic eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc expect_net {inst pin net} {
  if {[[net_at $inst $pin] getName] ne [$net getName]} {
    error "logic eco: [$inst getName]/$pin is on [[net_at $inst $pin] getName], not [$net getName]"
  }
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc reconnect {inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# new cell beside a register, with its output net
set near [inst_named {u_reg_port.state[1]$_SDFFE_PP0P_}]
proc add_cell {name master inputs} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "logic eco: no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  lassign [$::near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_y]
  reconnect $inst Y $out
  dict for {pin net} $inputs { reconnect $inst $pin $net }
  return $out
}

# registers and the nets of the base
set state0 [inst_named {u_reg_port.state[0]$_SDFFE_PP0P_}]
set state1 [inst_named {u_reg_port.state[1]$_SDFFE_PP0P_}]
set state2 [inst_named {u_reg_port.state[2]$_SDFFE_PP1P_}]
set request [inst_named {u_reg_port.request$_SDFF_PP0_}]
set request_seen [inst_named {u_reg_port.request_seen$_SDFF_PP0_}]
set rac_req [inst_named {u_reg_port.rac_req$_SDFFE_PP0P_}]
set station [inst_named {rst_reg_station_n$_DFF_P_}]

set state0_n [net_at $state0 QN]
set state1_n [net_at $state1 QN]
set state2_n [net_at $state2 QN]
set request_n [net_at $request QN]
set seen_n [net_at $request_seen QN]
set reset [net_at $station QN]
set next1 [net_at $state1 D]

# In the base, state[2] is set by the reset alone, and request_seen loads
# the registered request with the reset.
expect_net $state2 D $reset
set seen_d [net_at $request_seen D]
set seen_gate [[$seen_d getFirstOutput] getInst]
if {[[$seen_gate getMaster] getName] ni {NOR2x1_ASAP7_75t_R NOR2xp33_ASAP7_75t_R NOR2x1_ASAP7_75t_L NOR2xp33_ASAP7_75t_L}
    || [[net_at $seen_gate A] getName] ne [$request_n getName] || [[net_at $seen_gate B] getName] ne [$reset getName]
    || [llength [$seen_d getITerms]] != 2} {
  error "logic eco: request_seen is not loaded by NOR2(!request, !rst_n) alone"
}

global_route -start_incremental

# 1. request_seen
# Its inverted output feeds one gate of the IDLE decision and the scan chain.
set seen_loads {}
foreach iterm [$seen_n getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend seen_loads $iterm
}
if {[llength $seen_loads] != 2} { error "logic eco: request_seen drives [llength $seen_loads] pins, not 2" }
foreach iterm $seen_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $rac_req && $pin eq "SI"} {
    reconnect $inst $pin [add_cell eco_scan_inv INVx1_ASAP7_75t_R [dict create A $state2_n]]
  } else {
    reconnect $inst $pin $request_n
  }
}
touch $reset
touch $request_n
odb::dbInst_destroy $request_seen
odb::dbInst_destroy $seen_gate
foreach net [list $seen_n $seen_d] {
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "logic eco: request_seen removed, rac_req/SI behind an inverter on [$state2_n getName]"

# 2. WAKE to SETTLE
set held [add_cell eco_wake_held NOR2xp33_ASAP7_75t_R [dict create A $state2_n B $reset]]
set wake [add_cell eco_wake AND3x1_ASAP7_75t_R [dict create A $held B $state1_n C $state0_n]]
set next2 [add_cell eco_next2 OR2x2_ASAP7_75t_R [dict create A $reset B $wake]]
set stay [add_cell eco_wake_inv INVx1_ASAP7_75t_R [dict create A $wake]]
set next1_new [add_cell eco_next1 AND2x2_ASAP7_75t_R [dict create A $next1 B $stay]]
reconnect $state2 D $next2
reconnect $state1 D $next1_new
puts "logic eco: 5 cells for WAKE to SETTLE"

# place the new cells among the others, which stay put
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "logic eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# route the nets at the changed pins again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "logic eco: [dict size $touched] nets routed again"
global_route -end_incremental
file delete $build_dir/reports/logic_eco_drc.rpt
detailed_route -output_drc $build_dir/reports/logic_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
set markers [drc_markers $build_dir/reports/logic_eco_drc.rpt]
puts "logic eco: $markers router violations left"

set fillers {}
foreach vt $vt_flavours { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

extract_routed logic_eco
foreach {scene mode_corner} $::mode_scenes {
  lassign $mode_corner mode corner
  set_mode $mode
  puts [format "logic eco: %s %s setup %.1f hold %.1f" $mode $corner [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
set_mode func
save_stage logic_eco
if {$markers > 0} { error "logic eco: $markers router violations left, see reports/logic_eco_drc.rpt" }
