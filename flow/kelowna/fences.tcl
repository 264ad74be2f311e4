# instances whose names, without their escapes, match one of the patterns
proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# a fence over one or more boxes in microns, holding the named instances
proc make_fence {name boxes patterns} {
  set block [ord::get_db_block]
  set members [instances_named $patterns]
  if {![llength $members]} { error "fence $name holds no instance" }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts "fence $name: [llength $members] instances"
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Station 1, the write staging, the debug merge and the strip's reset stage
# sit at the mouth of the strip, under the allocator's lower pins and to the
# left of the notch edge, since every wire to slices 1 to 3 crosses the strip
# at that edge. The mouth reaches up beside the allocator for the staging.
# Each slice site's station 2, write copy, debug register and reset stage
# sit in the lower rows of the strip above their slice, so that the upper
# rows stay free for the repeaters of the strip's long wires. The register
# port and the constant-load input registers sit at the left edge, beside
# their pins, with a column of 4 um left to the port buffers.
proc make_fences {} {
  lassign [instance_box u_alc] alc_x notch_y alc_right alc_top
  lassign [instance_box u_slice1] notch_x slice_y
  set strip_y [lindex [instance_box u_slice0] 3]
  set low [expr {$strip_y + $::keepout}]
  set site_top [expr {$low + 16 * 0.27}]
  set mouth_left [expr {$alc_x - 30.0}]

  make_fence mouth [list [list $mouth_left $low [expr {$notch_x - 1.0}] $notch_y] \
                         [list $mouth_left $notch_y [expr {$alc_x - 1.0}] [expr {$notch_y + 20.0}]]] {
    {^issue_station\[} {^write_station\[} {^const_station\[} {^write_stage\[} {^debug_merged\[}
    {^rst_strip_n\$} {^rst_station_n\$}
  }

  for {set slice 0} {$slice < 4} {incr slice} {
    lassign [instance_box u_slice$slice] left - right
    set right [expr {$slice == 0 ? $mouth_left - 1.0 : $right - 1.0}]
    make_fence site$slice [list [list [expr {$left + 1.0}] $low $right $site_top]] [list \
      "^site_(issue|const|write|debug)\\\[$slice\\\]" "^rst_slice_n\\\[$slice\\\]"]
  }

  make_fence left_edge [list [list 4.0 $notch_y 24.0 [expr {$alc_top - 1.0}]]] {
    {^u_reg_port\.} {^u_reg_reset\.} {^cl_(valid|addr|data)}
  }
}

# Repair buffers join the group of the cell that drives them, which would
# pin a strip repeater into the fence of its station. Only registers stay
# fenced.
proc release_unfenced {} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} continue
      $group removeInst $inst
      incr released
    }
  }
  puts "fences: $released repair cells released"
}

# Port buffers go next to their pins. Placed by their two nets alone, those
# of long ports would stand half way along the strip.
proc pull_port_buffers {reach} {
  set block [ord::get_db_block]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
      lassign [inst_centre $inst] cx cy
      if {abs($cx - $x) + abs($cy - $y) < [dbu $reach]} continue
      set master [$inst getMaster]
      set die [$block getDieArea]
      set left [expr {min(max($x - [$master getWidth] / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
      set bottom [expr {min(max($y - [$master getHeight] / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
      $inst setLocation $left $bottom
      incr moved
    }
  }
  puts "ports: $moved port buffers moved to their pins"
}
