# rails and straps under the top's rows, mesh over the whole L
proc build_top_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  # At an M8 offset of 2.0 the generator placed only 17 of the stacks from
  # M6 to M9 below, all on the die's upper edge; at 3.0 it places them at
  # every crossing.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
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
  define_pdn_grid -name slices -macro -cells {^slice$} -halo [lrepeat 4 $::keepout]
  add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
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
