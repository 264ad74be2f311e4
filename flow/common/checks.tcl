# Findings of the final stage, one a line: check, item, detail. The items
# are named as in the sign-off report, so that the judge can hold them
# against the pending list.
set findings {}

proc finding {check item {detail ""}} {
  lappend ::findings [string trim "$check $item $detail"]
}

proc write_findings {file} {
  set out [open $file w]
  foreach line $::findings { puts $out $line }
  close $out
  puts "checks: [llength $::findings] findings in $file"
}

# constraints that name nothing, from the messages of read_sdc
proc read_constraints {mode file} {
  with_output_to_variable messages { read_sdc -mode $mode $file }
  foreach line [split $messages \n] {
    if {[regexp {not found|matches nothing|does nothing} $line]} {
      finding sdc unmatched [string trim $line]
    }
  }
  if {[string length [string trim $messages]]} { puts $messages }
}

# parasitics of the routed wires, one reading for each scene
proc read_parasitics {spef} {
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $spef
  }
}

# parasitics of the routed layout by the router's own extraction, unless
# the level reads them otherwise
if {[info procs extract_routed] eq ""} {
  proc extract_routed {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_parasitics $::build_dir/$name.spef
  }
}

# check_setup by kind, with the objects that it names
proc unconstrained {mode} {
  foreach {kind option} {endpoints -unconstrained_endpoints input_delay -no_input_delay
                         output_delay -no_output_delay clock -no_clock loops -loops
                         generated_clocks -generated_clocks} {
    with_output_to_variable text { check_setup -verbose $option }
    foreach line [split $text \n] {
      if {[regexp {^\s+(\S.*)$} $line -> name]} { finding unconstrained $kind/$mode $name }
    }
  }
}

# worst setup and hold slack of each mode and corner, in ps
proc slack_findings {} {
  foreach {scene mode_corner} $::mode_scenes {
    lassign $mode_corner mode corner
    foreach {kind way} {setup max hold min} {
      set worst [worst_slack -$way -scene $scene]
      puts [format "slack: %s/%s/%s %.1f ps" $kind $mode $corner $worst]
      if {$worst < 0} { finding slack $kind/$mode/$corner [format %.1f $worst] }
    }
  }
}

# macros inside the die, on the manufacturing grid, fixed and apart
proc macro_findings {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      finding macros placed/$name [$inst getPlacementStatus]
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      finding macros inside/$name
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { finding macros grid/$name }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        finding macros overlap/$name $other_name
      }
    }
    lappend boxes [list $name $box]
  }
}

# every supply pin of every instance on its supply net
proc supply_findings {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        finding grid unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { finding grid $net $message }
  }
}

# signal nets with more than one pin and no wire
proc wiring_findings {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { finding routing unrouted/[$net getName] }
  }
}

# slew and capacitance over the libraries' and the constraints' limits
proc limit_findings {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { finding electrical limits $pin }
  }
}
