source [file join [file dirname [info script]] pnr_hooks.tcl]

# Layers that the routers and repairs keep a net to. Buffers that repair
# puts on such a net pass the layers on to the nets behind them.
proc hook_net_layers {nets layers} {
  if {![llength $nets]} return
  set_net_routing -layers $layers [get_nets $nets]
}

# A net that routes first and gives way last, within this length.
proc hook_net_length {net layers length} {
  set_net_routing -layers $layers -max_length $length [get_nets $net]
}
