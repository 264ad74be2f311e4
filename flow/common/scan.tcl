proc scan_master_for {master_name} {
  # DFFHQNx1 becomes SDFHx1 and so on, both with QN, so the function holds
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$flavour 0]
  }
  # a Q flop gets an inverter behind its scan twin
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
    return [list SDF${edge}x4_ASAP7_75t_$flavour 1]
  }
  return {}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept {}
  set skip [expr {[info exists ::scan_skip] ? $::scan_skip : {}}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[llength [lmap pattern $skip { if {[regexp $pattern [$inst getName]]} { list 1 } else continue }]]} {
      lappend kept "[$inst getName] [$master getName]"
      continue
    }
    set target [scan_master_for [$master getName]]
    if {$target eq ""} {
      if {[string match ICG* [$master getName]]} continue
      lappend kept "[$inst getName] [$master getName]"
      continue
    }
    lassign $target scan_name needs_inverter
    set scan_master [$db findMaster $scan_name]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
    set output [[$inst findITerm $output_pin] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    if {$needs_inverter} {
      set inverted [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect $output
    } elseif {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept"
  foreach line $kept { puts "scan: kept $line" }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders one chain's flops down the left half of its strip and back up the
# right half, in bands, so that the chain starts and ends near the upper edge.
proc serpentine {flops band} {
  set points [lmap inst $flops { concat [inst_centre $inst] [list $inst] }]
  set points [lsort -integer -index 0 $points]
  set half [expr {([llength $points] + 1) / 2}]
  set ordered {}
  foreach side {down up} part [list [lrange $points 0 $half-1] [lrange $points $half end]] {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {[lindex $point 1] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "down"} { set keys [lreverse $keys] }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$turn % 2} { set row [lreverse $row] }
      foreach point $row { lappend ordered [lindex $point 2] }
      incr turn
    }
  }
  return $ordered
}

# Removes the cells that drove a net which nothing reads any more, and then
# those behind them.
proc drop_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_dead_drivers $input }
}

# Drops the logic that held a scan output low before stitching (a tie cell,
# and the buffer that synthesis may have put behind it). Left in place, its
# net would keep the port's name and drive it a second time in a netlist
# written from the layout.
proc replace_port_driver {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    drop_dead_drivers $old
  }
  set net [odb::dbNet_create $block scan_[string map {[ _ ] {}} $port_name]]
  $port connect $net
  return $net
}

# Stitches the scan flops into balanced chains by location. SDFH gives only
# QN, so each stage inverts. A chain of odd length ends on an inverter, so
# that every chain passes its input through unchanged.
proc stitch_scan_chains {count avoid_last} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops [lsort -integer -index 0 [lmap inst [scan_flops] { concat [inst_centre $inst] [list $inst] }]]
  set total [llength $flops]
  set band [expr {10 * [$block getDbUnitsPerMicron]}]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {($total - $first) / ($count - $chain)}]
    set members [lmap point [lrange $flops $first [expr {$first + $size - 1}]] { lindex $point 2 }]
    incr first $size
    set order [serpentine $members $band]

    # never end a chain on a synchronizer's first stage
    set last [lindex $order end]
    foreach pattern $avoid_last {
      if {[string match $pattern [$last getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        break
      }
    }

    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }
    set out [replace_port_driver scan_out\[$chain\]]
    set cell [expr {[llength $order] % 2 ? "INVx3_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set driver [odb::dbInst_create $block [$db findMaster $cell] scan_out_driver_$chain]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out
    lassign [inst_centre [lindex $order end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
