# rails and straps under the top's rows, mesh over the whole L
proc build_top_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  # the M5 straps at the partitions' offset (flow/common/floorplan.tcl),
  # which keeps the M3 pads of their stacks 27 nm from the nearest wire
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::strap_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  # At an M8 offset of 2.0 the generator placed only 17 of the stacks from
  # M6 to M9 below, all on the die's upper edge; at 3.0 it places them at
  # every crossing.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
  # A second, narrower pair between them halves the M7 run from the
  # slices' pins to M8. It keeps clear of the wide straps and of the stacks
  # on the M6 straps, which lie 0.4 to 1.0 um above each multiple of
  # 10.8 um. (The generator left out a narrow VSS strap 1.1 um from a wide
  # VDD one, and kept only one of two narrow pairs given as separate
  # straps of one net each.)
  add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.6 -pitch 10.8 -offset 9.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The top's own rows reach the mesh by stacks from M6 to M9 where the
  # straps cross. V6 takes bar cuts 0.288 um long, which stand 0.034 um
  # apart at the generator's pitch and need 0.045 (V6.S.1-2-3), hence the
  # pitch of 0.34 across. Two columns keep the stack's M7 pad 0.628 um wide:
  # M7 runs upright and allows 0.64 um across (M7.W.2), where a pad as wide
  # as the M9 strap broke the rule; one column left M8 pads 0.054 um wide,
  # under M8's 0.06 (M8.W.2). V7 and V8 keep a pitch of 0.114.
  add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The slices join the mesh through M7 straps of their own. A stack from
  # their M6 pins straight to M9 would keep the mesh's M8 off the slices.
  # The sign-off's drop analysis draws a partition's current from each of
  # its supply pin shapes at both ends and the middle, so the straps start
  # at the slice's edge: VSS then covers the pins' left ends and the middle
  # lies between a VSS and a VDD strap (0.3 and 0.2 um away), and VDD ends
  # over the right ends. At an offset of 2.0 those points lay up to 10 um of
  # the pins' own M6 from the nearest strap, which made most of the drop at
  # the slices (signoff-kelowna-7).
  define_pdn_grid -name slices -macro -cells {^slice$} -halo [lrepeat 4 $::keepout]
  add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 0.272
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.114

  # allocator from its M5 pins; four rows of cuts keep the stack's M6 pad
  # 0.374 um tall, where one as tall as the M8 strap broke M6's limit of
  # 0.64 um across its direction (M6.W.2)
  define_pdn_grid -name allocator -macro -cells {^alc$} -halo [lrepeat 4 $::keepout]
  add_pdn_connect -grid allocator -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
  pdngen

  # Where an M9 strap meets M6 over only 0.172 um, the stack gets one column
  # and M8 pads 0.054 um wide (M8.W.2): those few stacks are taken out.
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        if {[regexp {^via[678]_[0-9]+_172_288_} [[$box getBlockVia] getName]]} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "grid: $removed vias of narrow stacks taken out"
  thin_corner_straps
  allocator_feeds
}

# The allocator's supply pins are M5 straps 0.12 um wide, and the drop
# analysis draws its current from their middles, where the pins meet a VSS
# strap of M8. Each M8 strap reaches them by stacks of four cuts a level,
# about 7 ohms each (signoff-kelowna-7: 26.4 mV on VDD, whose nearest M8
# strap lies 3 um from the middle, and 14.5 mV on VSS). On that VSS strap
# two more stacks stand 0.53 um above and below each pin's stack. The VDD
# strap above is widened downwards to M8's largest width of 2.0 um over the
# allocator, 1.2 um from the VSS strap, for a stack 2 um from the middle,
# and gets one more 0.53 um above its own; an M7 wire joins the widened
# strap's stack to cuts at the middle. The extra stacks take the
# generator's stack whose M8 part is only as tall as its cuts, so that it
# stays inside the strap.
set stack_step 0.53
proc allocator_feeds {} {
  set block [ord::get_db_block]
  set alc ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "alc"} { set alc $inst }
  }
  if {$alc eq ""} { error "grid: no allocator instance" }
  set bbox [$alc getBBox]
  set x0 [$bbox xMin]; set x1 [$bbox xMax]; set y0 [$bbox yMin]; set y1 [$bbox yMax]
  set middle [expr {($y0 + $y1) / 2}]
  set step [dbu $::stack_step]
  set short_top [$block findVia via7_8_120_529_4_1_114_114]
  if {$short_top eq "NULL"} { error "grid: no short stack via from M7 to M8" }
  set added 0

  # The narrow M8 straps add little to the allocator, whose current the
  # analysis draws from the pins' middles, and their stacks' M6 and M7 pads
  # would close more of the tracks over it: those stacks are taken out.
  set narrow {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDY] >= [dbu 1.6]} continue
        if {[$box xMin] > $x0 || [$box xMax] < $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend narrow [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set bottom [[$via getBottomLayer] getName]
        } else {
          if {[$box getWireShapeType] ne "DRCFILL"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set bottom [[$box getTechLayer] getName]
        }
        if {$bottom ni {M5 M6 M7} || $x < $x0 || $x > $x1 || $y ni $narrow} continue
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "grid: $removed shapes of stacks under narrow M8 straps taken out at the allocator"

  # wide M8 straps of each net that cross the allocator
  foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        if {[$box xMin] > $x0 || [$box xMax] < $x1 || [$box getDY] != [dbu 1.6]} continue
        if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend straps($name) [list [$box yMin] [$box yMax]]
      }
    }
  }
  # the VSS strap over the middle and the nearest VDD strap above it
  set cover ""
  foreach strap $straps(VSS) {
    lassign $strap low high
    if {$low <= $middle && $high >= $middle} { set cover $strap }
  }
  if {$cover eq ""} { error "grid: no VSS strap over the allocator's middle" }
  set above ""
  foreach strap $straps(VDD) {
    lassign $strap low high
    if {$low > [lindex $cover 1] && ($above eq "" || $low < [lindex $above 0])} { set above $strap }
  }
  if {$above eq ""} { error "grid: no VDD strap above the allocator's middle" }
  set widened [expr {[lindex $above 0] - [dbu 0.4]}]
  if {$widened - [lindex $cover 1] < [dbu 1.0]} { error "grid: no room to widen the VDD strap over the allocator" }

  foreach {name strap shifts} [list VSS $cover [list [expr {-$step}] $step] \
                                    VDD $above [list $step [expr {$widened + [dbu 0.27] - ([lindex $above 0] + [lindex $above 1]) / 2}]]] {
    set net [$block findNet $name]
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    # the stacks on this strap: vias from M5 to M8 and their M6 fill, all
    # standing on the strap's centre line
    set stack {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set bottom [[$via getBottomLayer] getName]
        } else {
          if {[$box getWireShapeType] ne "DRCFILL"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set bottom [[$box getTechLayer] getName]
        }
        if {$y != $centre || $x < $x0 || $x > $x1} continue
        if {$bottom in {M5 M6 M7}} { lappend stack $box }
      }
    }
    if {[llength $stack] == 0} { error "grid: no stacks on the $name strap at [expr {$centre / 1000.0}] um" }
    set wire [odb::dbSWire_create $net ROUTED]
    if {$name eq "VDD"} {
      odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] $x0 $widened $x1 [lindex $above 0] STRIPE
      incr added
      # at each pin's middle and 0.53 um above and below it, cuts from M5
      # to M7, and an M7 wire 0.544 um wide from there up to the stack under
      # the widened strap, in place of 0.12 um of M5. The VSS pin lies
      # 0.192 um to the left, so the wire, centred on an M7 track, covers
      # the VDD cuts and keeps M7's 0.072 um from the VSS stacks.
      set low [expr {$middle - $step - [dbu 0.2]}]
      set high [expr {$widened + [dbu 0.27] + [dbu 0.2]}]
      foreach box $stack {
        set via [expr {[$box isVia] ? [$box getBlockVia] : "NULL"}]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} {
          lassign [$box getViaXY] x y
          set centre_x [m7_track_between [expr {$x + [dbu 0.168]}] [expr {$x + [dbu 0.256]}]]
          odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] \
            [expr {$centre_x - [dbu 0.272]}] $low [expr {$centre_x + [dbu 0.272]}] $high STRIPE
          incr added
        } else {
          foreach shift [list [expr {-$step}] 0 $step] {
            copy_supply_box $wire $box [expr {$middle - $centre + $shift}]
            incr added
          }
        }
      }
    }
    foreach shift $shifts {
      foreach box $stack {
        set via [expr {[$box isVia] ? [$box getBlockVia] : "NULL"}]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} {
          lassign [$box getViaXY] x y
          odb::dbSBox_create $wire $short_top $x [expr {$y + $shift}] [$box getWireShapeType]
        } else {
          copy_supply_box $wire $box $shift
        }
        incr added
      }
    }
  }
  puts "grid: $added supply shapes added at the allocator"
}

# the centre of the first M7 track from low to high (database units)
proc m7_track_between {low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  foreach track [$grid getGridX] {
    if {$track >= $low && $track <= $high} { return $track }
  }
  error "grid: no M7 track between $low and $high"
}

proc copy_supply_box {wire box dy} {
  set type [$box getWireShapeType]
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    odb::dbSBox_create $wire $via $x [expr {$y + $dy}] $type
  } else {
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
      [$box xMax] [expr {[$box yMax] + $dy}] $type
  }
}

# M5 straps stand every 5.4 um, as in the partitions, since the rails' run to
# the nearest strap made most of the drop at 10.8 um. At the notch corner,
# where every wire to slices 1 to 3 turns, the via stacks of the extra
# straps took the M3 and M4 tracks and global route overflowed (run
# pnr-kelowna-17): there every other strap pair is taken out again, with
# its vias and their pads.
set corner_span {150.0 215.0}
proc thin_corner_straps {} {
  set block [ord::get_db_block]
  lassign $::corner_span low high
  set pitch [dbu 10.8]
  set straps 0
  set vias 0
  foreach name {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < [dbu $low] || $centre > [dbu $high]} continue
        # the pairs of the 10.8 um grid start within 0.5 um of a multiple of
        # 10.8 um, the extra pairs 5.4 um on
        if {[$box xMin] % $pitch < [dbu 5.3]} continue
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
        incr straps
      }
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        # the stacks' vias and their M3 and M4 pads
        if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach span $spans {
          lassign $span x0 x1 y0 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbSBox_destroy $box
            incr vias
            break
          }
        }
      }
    }
  }
  puts "grid: $straps M5 straps and $vias vias taken out at the notch corner"
}
