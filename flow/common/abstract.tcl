source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl

# Views of the routed partition for the top, one corner a session, so that
# each view keeps its own clock-to-output. The constraints come without the
# driving cells, which the model would count into every arc.
set corner [string tolower $::env(CORNER)]
read_libraries [string toupper $corner]
read_db $build_dir/final.odb
set_layer_values
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set folder $build_dir/abstract
file mkdir $folder
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.cut.lef

  # The obstructions take the bounding box of each layer's shapes, and the
  # rails and implants reach 23 nm past the outline, where every top wire to
  # an edge pin would cross them. They are cut back to the outline here, and
  # flow/common/abstract_edges.py then adds the shapes past the outline as
  # obstructions of their own, from the GDS.
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set right [expr {double([$die dx]) / $scale}]
  set top [expr {double([$die dy]) / $scale}]
  set file [open $folder/$level.cut.lef]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set clipped {}
  set inside 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      if {$x0 < 0 || $y0 < 0 || $x1 > $right || $y1 > $top} { incr cut }
      set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
      set line "$head[join [lmap value $box {format %.3f $value}] { }]$tail"
    }
    lappend clipped $line
  }
  set file [open $folder/$level.cut.lef w]
  puts $file [join $clipped "\n"]
  close $file
  puts "abstract: $cut obstructions cut back to the outline"
}
