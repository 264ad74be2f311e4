source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/kelowna/grid.tcl
source $::env(FLOW_DIR)/kelowna/edges.tcl
open_netlist SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# rows stop one row pair short of the partitions
set keepout 0.54

# partition sizes, read from their abstracts
set step 1.728
set row_height 0.27
proc master_size {instance} {
  set master [[[ord::get_db_block] findInst $instance] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size u_slice0] slice_width slice_height
lassign [master_size u_alc] alc_width alc_height
foreach {name size grid} [list slice_width $slice_width $step slice_height $slice_height [expr {2 * $row_height}] \
                            alc_width $alc_width $step alc_height $alc_height [expr {2 * $row_height}]] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} { error "$name $size is off the $grid um grid" }
}
set slice_steps [expr {round($slice_width / $step)}]
set slice_rows [expr {round($slice_height / $row_height)}]
set alc_steps [expr {round($alc_width / $step)}]
set alc_rows [expr {round($alc_height / $row_height)}]

# Along the bottom edge a band of at least 16 rows holds the port buffers
# between the die pins and the slices' pins. The strip above slices 1 to 3
# is 44 rows (11.88 um) high, the specification's limit of 12 um. The band
# grows until the notch, and the allocator on it, stand on a multiple of
# 4.32 um, where the rows and the M2, M4 and M6 tracks meet, so that the
# allocator's M4 pins lie on the top's tracks.
set strip_rows 44
set band_rows 16
while {($band_rows + $slice_rows + $strip_rows) % 16} { incr band_rows 2 }
set channel_steps 6
set notch_gap_steps 3
set top_rows 4

set die_steps [expr {4 * $slice_steps + 3 * $channel_steps}]
set die_rows [expr {$band_rows + $slice_rows + $strip_rows + $alc_rows + $top_rows}]
lassign [make_outline $die_steps $die_rows] width height

set slice_y [expr {$band_rows * $row_height}]
set strip_y [expr {$slice_y + $slice_height}]
set notch_x [expr {($slice_steps + $channel_steps) * $step}]
set notch_y [expr {$strip_y + $strip_rows * $row_height}]
set alc_x [expr {$notch_x - ($notch_gap_steps + $alc_steps) * $step}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]

# notch, closed to cells and to every metal
# The metal obstruction starts 45 nm above the notch's lower edge, so that
# the top rail of the strip, centred on that edge, keeps its full width.
odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [dbu $width] [dbu $height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $notch_x] [dbu [expr {$notch_y + 0.045}]] [dbu $width] [dbu $height]
}

# The gap between the allocator and the notch carries the pair port's wires
# from the notch edge to the allocator's pins. Cells placed there drove
# nets both ways through the strip's corner below, where every wire to
# slices 1 to 3 already passes, and global routing overflowed there.
set alc_right [expr {$alc_x + $alc_width}]
# The blockage is soft, so the port buffers of the pair port still stand there.
set gap [odb::dbBlockage_create $block [dbu $alc_right] [dbu $notch_y] [dbu $notch_x] [dbu [expr {$notch_y + $alc_height}]]]
$gap setSoft

# Under the notch's corner every wire to slices 1 to 3 turns into the strip,
# and global routing ran over capacity there (19 to 26 gcell edges at
# x = 183 um in trial layouts). Repair buffers placed just right of the
# corner drove nets back to the left, so that their wires crossed it twice
# (over 300 gcell edges with the allocator's pair input register, when 141
# repair buffers stood within 15 um of the corner). The strip's cells keep
# 5 um left of the corner and 10 um right of it, below the two rows under
# the notch edge, whose end caps stand there.
odb::dbBlockage_create $block [dbu [expr {$notch_x - 5.0}]] [dbu [expr {$strip_y + $keepout}]] \
  [dbu [expr {$notch_x + 10.0}]] [dbu [expr {$notch_y - 2 * $row_height}]]

# partitions
# Slices 1 and 3 are mirrored and stand 0.018 um left of the 1.728 um grid,
# which is 0.126 um right of a multiple of 0.144 um. With the slice's width a
# multiple of 0.144 um, only there do the mirrored M3 and M5 pins meet the
# top's tracks, so they are placed exactly, without the macro placer's track
# alignment. Slice 3 ends at the die's right edge and cannot move right.
set mirror_shift -0.018
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {$slice * ($slice_steps + $channel_steps) * $step}]
  set orientation R0
  if {$slice % 2} {
    set x [expr {$x + $mirror_shift}]
    set orientation MY
  }
  place_macro -macro_name u_slice$slice -location [list $x $slice_y] -orientation $orientation -exact
  [$block findInst u_slice$slice] setPlacementStatus FIRM
}
place_macro -macro_name u_alc -location [list $alc_x $notch_y] -exact
[$block findInst u_alc] setPlacementStatus FIRM

# rows: no cells beside the slices, none in the notch, and no rows along
# the edges of the strip where the supply grid cannot reach their rails.
# The rows in the channels between the slices, and the strip's two lowest
# rows, which stand over the channels' mouths only, between the slices'
# keep-outs, are kept but closed to cells: their rails ran some 9 um to the
# channel's one M5 strap. Kept, they number the rows without a gap from the
# die's lower edge up, which the placement check of the sign-off needs: it
# indexes its row table by that number and stopped with a range error on
# the gap. The tap insertion cuts them to the channels. The strip's top row
# under the notch has its upper rail on the notch edge, which no M5 strap
# reaches by a via under the notch's obstruction.
set strip_floor [expr {$strip_y + $keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == [dbu $notch_y] || [$box yMin] >= [dbu $notch_y]} {
    set site [$row getSite]
    set sites [expr {[dbu $notch_x] / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# The tap insertion fills the channels' rows too, with an end cap at each
# end of each row. The caps stay, so that no row lies far from a tap, and
# each channel is closed to cells by a hard blockage between them.
insert_taps
for {set slice 0} {$slice < 3} {incr slice} {
  set left [[[$block findInst u_slice$slice] getBBox] xMax]
  set right [[[$block findInst u_slice[expr {$slice + 1}]] getBBox] xMin]
  set low [dbu $slice_y]
  set high [dbu $strip_floor]
  set middle [expr {($left + $right) / 2}]
  set inner_left $left
  set inner_right $right
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $low || [$box yMax] > $high} continue
    if {[$box xMax] < $middle} {
      set inner_left [expr {max($inner_left, [$box xMax])}]
    } elseif {[$box xMin] > $middle} {
      set inner_right [expr {min($inner_right, [$box xMin])}]
    } else {
      error "floorplan: a tap in the middle of channel $slice: [$inst getName]"
    }
  }
  odb::dbBlockage_create $block $inner_left $low $inner_right $high
  puts [format "channel closed to cells: x %.3f to %.3f um, y %.3f to %.3f um" \
    [microns $inner_left] [microns $inner_right] $slice_y $strip_floor]
}
build_top_grid

# pins: the slices' operands and results below their own pins, the pair
# port beside the allocator's pins, the rest on the left edge
place_slice_pins
place_notch_pins
place_left_pins

save_stage floorplan
report_placed_area $build_dir/reports/floorplan_area.txt
