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
  feed_row_ends
  allocator_feeds
  close_far_spans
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

proc copy_supply_box {wire box dy {dx 0}} {
  set type [$box getWireShapeType]
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
  } else {
    odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $type
  }
}

# M5 straps stand every 5.4 um, as in the partitions, since the rails' run to
# the nearest strap made most of the drop at 10.8 um. At the notch corner,
# where every wire to slices 1 to 3 turns into the strip, the via stacks of
# the extra straps took the M3 and M4 tracks and global route overflowed
# (32 gcell edges over capacity with straps every 5.4 um throughout): in the
# strip, within 10 um of the corner, every other strap pair is taken out
# again, with its vias and their pads. The rows there that lie more than
# row_end_limit from a strap are closed to cells (close_far_spans).
set corner_span {175.0 195.0}
proc thin_corner_straps {} {
  set block [ord::get_db_block]
  lassign $::corner_span low high
  set pitch [dbu 10.8]
  set straps 0
  set vias 0
  # the band's straps below the slices stay: they end where those between
  # the slices' keep-outs end
  set band_top 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMax] >= [dbu $::slice_y]} continue
        set band_top [expr {max($band_top, [$box yMax])}]
      }
    }
  }
  if {$band_top == 0} { error "grid: no M5 strap in the band" }
  foreach name {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre < [dbu $low] || $centre > [dbu $high] || [$box yMax] <= $band_top} continue
        # the pairs of the 10.8 um grid start within 0.5 um of a multiple of
        # 10.8 um, the extra pairs 5.4 um on
        if {[$box xMin] % $pitch < [dbu 5.3]} continue
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        incr straps
        if {$y0 < $band_top} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $band_top STRIPE
          set y0 [expr {$band_top + 1}]
        }
        lappend spans [list $x0 $x1 $y0 $y1]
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

# A row between two strap pairs draws its cells' current along the rails
# from both sides, at most half the pitch (2.7 um) away. A row that ends at
# a partition's keep-out or at the die's edge draws the current of its last
# cells from one side only, and the drop along the rail grows with the
# square of that run: the pairs stood 4.1 to 4.3 um from the rows' ends on
# the allocator's left, 3.7 to 3.8 um from their starts on its right, and
# 5.1 to 5.3 um from their ends at the die's right edge. Where a row's end
# lies more than row_end_limit from the nearest strap of either net, a
# pair is added: a copy of the nearest pair, moved towards the end by a
# multiple of 0.144 um, the common pitch of the M3 and M5 tracks, so that
# its M3 pads keep the others' spacing to the tracks. It stands where the
# larger of the rows' run to it and half the gap to the old pair is least,
# and takes the old pair's M5 over the rows there, with the stacks down to
# each rail and the vias up to each M6 strap of its net that it crosses,
# except beside the partition's pins on that edge (edge_pin_spans). Where
# those pins take more than half the rows' span (the allocator's right
# edge), no pair is added, and close_far_spans closes the rows' far ends.
set row_end_limit 2.7
set pair_step 0.144
proc feed_row_ends {} {
  set block [ord::get_db_block]
  set alc [[$block findInst u_alc] getBBox]
  set keep [dbu $::keepout]
  set top [dbu $::height]
  # name, the rows' end, the side on which the rows lie (-1 left of the
  # end, 1 right of it), the rows' span, and the partition edge's pins
  set sites [list \
    "allocator's left" [expr {[$alc xMin] - $keep}] -1 [expr {[$alc yMin] - $keep}] $top [edge_pin_spans u_alc left] \
    "allocator's right" [expr {[$alc xMax] + $keep}] 1 [expr {[$alc yMin] - $keep}] $top [edge_pin_spans u_alc right] \
    "die's right edge" [dbu $::width] -1 0 [dbu $::notch_y] {}]
  set step [dbu $::pair_step]
  set limit [dbu $::row_end_limit]
  # the rails and M6 straps, which the new pairs leave as they are
  array unset ::supply_straps
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M2 M6}} continue
        lappend ::supply_straps($net,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set margin [dbu 0.2]
  foreach {name end side low high pins} $sites {
    # the heights where the pair may stand: the rows' span less the
    # partition's pins on that edge
    set allowed [subtract_spans [list [list $low $high]] $pins]
    set free 0
    foreach span $allowed { set free [expr {$free + [lindex $span 1] - [lindex $span 0]}] }
    if {2 * $free < $high - $low} {
      puts [format "grid: rows at the %s lie beside the partition's pins over %.0f%% of their span, no pair added" \
        $name [expr {100.0 * ($high - $low - $free) / ($high - $low)}]]
      continue
    }
    # the nearest M5 strap of each net on the rows' side
    set ref {}
    set runs {}
    foreach net {VDD VSS} {
      set best ""
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} continue
          if {[$box yMax] <= $low || [$box yMin] >= $high} continue
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set run [expr {($end - $centre) * -$side}]
          if {$run <= 0} continue
          if {$best eq "" || $run < [lindex $best 0]} { set best [list $run $centre] }
        }
      }
      if {$best eq ""} { error "grid: no $net strap beside the rows at the $name" }
      dict set ref $net [lindex $best 1]
      dict set runs $net [lindex $best 0]
    }
    set worst [tcl::mathfunc::max {*}[dict values $runs]]
    if {$worst <= $limit} {
      puts [format "grid: rows at the %s end %.3f um from the nearest strap, no pair added" $name [microns $worst]]
      continue
    }
    # each net's shapes in the old pair's column over the rows: M5
    # segments, and by height the vias and pads of its stacks
    set columns {}
    foreach net {VDD VSS} {
      set x [dict get $ref $net]
      set segments {}
      set stacks [dict create]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] bx by
          } else {
            set bx [expr {([$box xMin] + [$box xMax]) / 2}]
            set by [expr {([$box yMin] + [$box yMax]) / 2}]
          }
          if {$bx != $x} continue
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
            if {[$box yMax] > $low && [$box yMin] < $high} { lappend segments $box }
          } elseif {![within_spans $by $allowed]} {
            continue
          } elseif {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
            dict lappend stacks $by $box
          }
        }
      }
      dict set columns $net [list $segments $stacks]
    }
    # the shift: least of the larger of the end's run and half the gap,
    # with each net's new strap reaching at least half the M6 straps that
    # its old one reaches
    set choice ""
    for {set k 1} {1} {incr k} {
      set dx [expr {$k * $step * -$side}]
      set far 0
      foreach net {VDD VSS} {
        set far [expr {max($far, [dict get $runs $net] - $k * $step)}]
      }
      set edge [expr {max([dict get $ref VDD], [dict get $ref VSS]) * ($side < 0) + min([dict get $ref VDD], [dict get $ref VSS]) * ($side > 0) + $dx}]
      if {($end - $edge) * -$side < [dbu 0.06] + $margin} break
      set cost [expr {max($far, $k * $step / 2)}]
      set ok 1
      foreach net {VDD VSS} {
        lassign [dict get $columns $net] segments stacks
        lassign [count_column_vias $net $stacks $dx] old new
        if {$new < 1 || 2 * $new < $old} { set ok 0 }
      }
      if {$ok && ($choice eq "" || $cost < [lindex $choice 1])} { set choice [list $k $cost] }
    }
    if {$choice eq ""} { error "grid: no place for a strap pair at the $name" }
    lassign $choice k cost
    set dx [expr {$k * $step * -$side}]
    set added 0
    set vias 0
    foreach net {VDD VSS} {
      lassign [dict get $columns $net] segments stacks
      set netobj [$block findNet $net]
      set wire [odb::dbSWire_create $netobj ROUTED]
      set x [expr {[dict get $ref $net] + $dx}]
      foreach height [dict keys $stacks] {
        set boxes [dict get $stacks $height]
        set with_rail [rail_under $netobj $x $height]
        set with_m6 [m6_over $netobj $x $height]
        foreach box $boxes {
          set layer [supply_box_bottom $box]
          if {$layer eq "M5" ? !$with_m6 : !$with_rail} continue
          copy_supply_box $wire $box 0 $dx
          incr added
          if {$layer eq "M5"} { incr vias }
        }
      }
      foreach box $segments {
        foreach span $allowed {
          lassign $span a b
          # past the span's ends by the rows' first and last stacks' pads
          if {$a == $low} { set a [expr {$a - [dbu 0.3]}] }
          if {$b == $high} { set b [expr {$b + [dbu 0.3]}] }
          set y0 [expr {max([$box yMin], $a)}]
          set y1 [expr {min([$box yMax], $b)}]
          if {$y1 <= $y0} continue
          odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $dx}] $y0 \
            [expr {[$box xMax] + $dx}] $y1 STRIPE
          incr added
        }
      }
    }
    puts [format "grid: pair added at the %s, %.3f um on (VSS at %.3f um): rows' run %.3f um, %d shapes, %d vias to M6" \
      $name [microns $dx] [microns [expr {[dict get $ref VSS] + $dx}]] [microns $cost] $added $vias]
  }
}

# The heights of a partition's pins on one of its edges, each widened by
# pin_clearance, merged (database units). An added pair's stacks stand
# clear of them: their M4 pads on every rail closed the M4 tracks that lead
# to the allocator's dense left pins, and the register port's wires to
# them took some 20 to 50 ps more than with the pair 4.7 um away.
set pin_clearance 1.0
proc edge_pin_spans {instance edge} {
  set inst [[ord::get_db_block] findInst $instance]
  set box [$inst getBBox]
  set clear [dbu $::pin_clearance]
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$edge eq "left" ? [$pin xMin] > [$box xMin] + [dbu 0.1] : [$pin xMax] < [$box xMax] - [dbu 0.1]} continue
    lappend spans [list [expr {[$pin yMin] - $clear}] [expr {[$pin yMax] + $clear}]]
  }
  return [merge_spans $spans]
}

proc within_spans {value spans} {
  foreach span $spans {
    if {$value >= [lindex $span 0] && $value <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# the lowest layer of a supply shape (a via's bottom layer)
proc supply_box_bottom {box} {
  if {![$box isVia]} { return [[$box getTechLayer] getName] }
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return [[$via getBottomLayer] getName]
}

# vias from M5 to M6 in a column's stacks, and how many of them an M6 strap
# of the net still meets when moved by dx
proc count_column_vias {net stacks dx} {
  set netobj [[ord::get_db_block] findNet $net]
  set old 0
  set new 0
  foreach height [dict keys $stacks] {
    foreach box [dict get $stacks $height] {
      if {[supply_box_bottom $box] ne "M5"} continue
      incr old
      lassign [$box getViaXY] x y
      if {[m6_over $netobj [expr {$x + $dx}] $height]} { incr new }
    }
  }
  list $old $new
}

# whether an M2 rail of the net runs under x at height y, or an M6 strap of
# the net over it, with room for a via's pad (database units)
proc rail_under {net x y} { supply_strap_at $net M2 $x $y [dbu 0.1] }
proc m6_over {net x y} { supply_strap_at $net M6 $x $y [dbu 0.1] }
proc supply_strap_at {net layer x y room} {
  set key [$net getName],$layer
  if {![info exists ::supply_straps($key)]} { error "grid: no $layer shapes of [$net getName] listed" }
  foreach box $::supply_straps($key) {
    lassign $box x0 y0 x1 y1
    if {$y0 <= $y && $y1 >= $y && $x0 <= $x - $room && $x1 >= $x + $room} { return 1 }
  }
  return 0
}

# Where a row still lies more than row_end_limit along its rails from a
# stack of either net (in the channels, and in the strip at the notch
# corner), it is closed to cells by a hard blockage, so that no cell draws
# its current along a longer run of rail than a row between two pairs. Taps
# and end caps that stand there already keep their place: the blockage
# leaves them out.
proc close_far_spans {} {
  set block [ord::get_db_block]
  set limit [dbu $::row_end_limit]
  # stacks on each rail, by height
  array set stacks {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [supply_box_bottom $box] ne "M2"} continue
        lassign [$box getViaXY] x y
        lappend stacks($y) $x
      }
    }
  }
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set closed 0
  set area 0
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    # the row's stretches within reach of a stack on both of its rails
    set near [list [list $x0 $x1]]
    foreach y [list $y0 $y1] {
      set reach {}
      if {[info exists stacks($y)]} {
        foreach x [lsort -integer $stacks($y)] { lappend reach [list [expr {$x - $limit}] [expr {$x + $limit}]] }
      }
      set near [intersect_spans $near [merge_spans $reach]]
    }
    set far [subtract_spans [list [list $x0 $x1]] $near]
    if {![llength $far]} continue
    # less what is closed already, and the taps and caps
    set taken {}
    foreach h [concat $hard $fixed] {
      lassign $h hx0 hy0 hx1 hy1
      if {$hy1 > $y0 && $hy0 < $y1} { lappend taken [list $hx0 $hx1] }
    }
    foreach piece [subtract_spans $far [merge_spans $taken]] {
      lassign $piece a b
      if {$b - $a < [dbu 0.054]} continue
      odb::dbBlockage_create $block $a $y0 $b $y1
      incr closed
      set area [expr {$area + ($b - $a) * ($y1 - $y0)}]
      dict lappend spans [list $a $b] [list $y0 $y1]
    }
  }
  puts [format "grid: %d stretches of rows more than %.1f um from a stack closed to cells, %.1f um2" \
    $closed $::row_end_limit [expr {$area / 1.0e6}]]
  dict for {span heights} $spans {
    lassign $span a b
    puts [format "grid:   x %.3f to %.3f um, y %.3f to %.3f um, %d rows" [microns $a] [microns $b] \
      [microns [tcl::mathfunc::min {*}[lmap h $heights {lindex $h 0}]]] \
      [microns [tcl::mathfunc::max {*}[lmap h $heights {lindex $h 1}]]] [llength $heights]]
  }
}

# spans are lists of {low high} in database units
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}
proc intersect_spans {left right} {
  set result {}
  foreach l $left {
    foreach r $right {
      set a [expr {max([lindex $l 0], [lindex $r 0])}]
      set b [expr {min([lindex $l 1], [lindex $r 1])}]
      if {$b > $a} { lappend result [list $a $b] }
    }
  }
  return [merge_spans $result]
}
proc subtract_spans {spans cuts} {
  set result {}
  foreach span $spans {
    set pieces [list $span]
    foreach cut $cuts {
      lassign $cut c d
      set next {}
      foreach piece $pieces {
        lassign $piece a b
        if {$d <= $a || $c >= $b} { lappend next $piece; continue }
        if {$c > $a} { lappend next [list $a $c] }
        if {$d < $b} { lappend next [list $d $b] }
      }
      set pieces $next
    }
    lappend result {*}$pieces
  }
  return $result
}
