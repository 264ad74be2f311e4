source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl

# Highlights and labels are drawn only by the GUI, which runs offscreen.
if {![gui::enabled]} { error "pictures.tcl needs the GUI (openroad -gui)" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

set options {}
proc display {value args} {
  foreach item $args { lappend ::options -display_option [list $item $value] }
}

proc label {x y text anchor colour size} {
  gui::add_label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $text $anchor $colour $size
}

# The supply grid and the fill, tap and end cells hide the rest, so every
# view leaves them out. Offscreen, the hatch of a placement blockage breaks
# up into tiles; the notch shows by its routing blockages instead.
display false Nets/Power Nets/Ground {Instances/Physical/Fill cell} Instances/Physical/Endcap \
  Instances/Physical/Welltap Blockages/Placement

set caption [format "%s, %.3f x %.3f um" [$block getName] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# the clock nets that a clock net drives through buffers, inverters and gates
proc clock_fanout {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} { lappend nets $next }
    }
  }
  return $nets
}

proc feeds_partition {net} {
  if {[info exists ::feeds($net)]} { return $::feeds($net) }
  set ::feeds($net) 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return [set ::feeds($net) 1] }
  }
  foreach next [clock_fanout $net] {
    if {[feeds_partition $next]} { return [set ::feeds($net) 1] }
  }
  return 0
}

switch $::env(VIEW) {
  layout {
    # every signal layer, with the memories on top in yellow
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $macro_masters} { gui::highlight_inst [$inst getName] 1 }
    }
    if {[llength $macro_masters] > 0} { append caption ", [join $macro_masters {, }] in yellow" }
  }

  clock {
    # The clock nets alone over the outlines of the cells and partitions:
    # the trunk from the clock ports with its branches to the partitions'
    # clock pins, and the top's register tree of each clock port.
    foreach layer [[$block getTech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} { display false Layers/[$layer getName] }
    }
    set legend {magenta "trunk and branches to the partitions"}
    set groups {2 cyan 1 yellow 5 green}
    set ports {}
    set trunk 0
    foreach port [$block getBTerms] {
      set root [$port getNet]
      if {[$root getSigType] ne "CLOCK"} continue
      lappend ports $port
      set groups [lassign $groups group colour]
      lappend legend $colour "register tree of [$port getName]"
      set queue [list $root]
      while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        if {[feeds_partition $net]} {
          gui::highlight_net [$net getName] 3
          incr trunk
        } else {
          gui::highlight_net [$net getName] $group
        }
        lappend queue {*}[clock_fanout $net]
      }
    }
    puts "clock nets: [array size seen], $trunk of them to the partitions"
    if {$trunk == 0} { error "no clock net leads to a partition" }

    # the clock ports sit close together, so they share one label
    set box [[lindex $ports 0] getBBox]
    label [$box xMax] [$box yCenter] "< [join [lmap port $ports { $port getName }] {, }]" "left center" white 12

    set y [expr {[$die yMax] - [$die dy] / 50}]
    foreach {colour line} $legend {
      label [expr {[$die xMax] - [$die dx] / 100}] $y "$colour: $line" "top right" $colour 14
      set y [expr {$y - [$die dy] / 12}]
    }
    append caption ", clock nets"
  }

  congestion {
    # The layout tool's database cannot be read here, so the global route
    # is run again on its DEF, with the flow's layers and reserves.
    set_layers
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
    if {[info exists strip_adjustment]} {
      set_global_routing_layer_adjustment M4 $strip_adjustment
      set_global_routing_layer_adjustment M6 $strip_adjustment
    }
    global_route -allow_congestion -verbose
    gui::set_heatmap Routing ShowLegend 1
    display true {Heat Maps/Routing Congestion}
    append caption ", global route congestion"
  }

  default { error "unknown view $::env(VIEW)" }
}

# The view needs a first fit before it writes. The area takes in the pin
# markers outside the die, and the caption above them.
set margin [expr {max([$die dx], [$die dy]) / 40}]
label [$die xMin] [expr {[$die yMax] + $margin}] $caption "bottom left" white 14
gui::fit
set area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + 2 * $margin}]] { ord::dbu_to_microns $value }]
set image $::env(IMAGE)
file delete $image
save_image -area $area -width $::env(WIDTH) {*}$options $image

# A picture that could not be written is only warned of, and a heat map
# without data is left out of it, so both are checked here.
if {![file exists $image] || [file size $image] == 0} { error "no picture written to $image" }
set file [open $image rb]
binary scan [read $file 24] a8x8II signature width height
close $file
if {$signature ne "\x89PNG\r\n\x1a\n"} { error "$image is not a PNG picture" }
if {$::env(VIEW) eq "congestion"} {
  gui::dump_heatmap Routing [file rootname $image].csv
}
puts "picture $width x $height"
