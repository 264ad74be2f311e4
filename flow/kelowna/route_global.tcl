source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_modes hold
set_wire_rc -clock -layer M5
follow_extraction
follow_tree

# The strip's long wires fill most of M4 and M6 there, so those layers keep
# less in reserve than the others. The router writes its congestion report
# only where there is congestion.
set congestion $build_dir/reports/congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set_global_routing_layer_adjustment M4 $strip_adjustment
set_global_routing_layer_adjustment M6 $strip_adjustment
set overflow_limit 150
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing route_global_before

# Setup, hold at both corners of both modes, and setup again where the
# hold buffers took some, all on these routes. Repairing slew and load here
# put 13,000 buffers on the nets into the partitions and lost 600 ps, so
# that is left to the placement.
repair_timing -setup -skip_pin_swap

# Every port path needs some 70 ps of hold delay at SS, since the port
# budgets count from a reference register whose early arrival is 5% under,
# and the other register's late arrival 5% over, a clock latency of about
# 650 ps. With buffers alone some 2,600 endpoints took over 12,000 of them
# and stopped at the limit, so the kit's delay cells, which the platform
# bars, are freed for this repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# The allocator's pair pins ask some 83 ps of hold at FF. On these short
# paths the sign-off's extraction read 29 ps less hold slack than this
# stage (-10.1 against +18.6 ps on the layout of pnr-kelowna-37), so their
# repair here takes 30 ps more; setup there keeps over 100 ps at SS.
set pair_ports [get_ports {seq_valid seq_pair[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -30 $pair_ports
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100
set_input_delay {*}[at_mean_arrival clk] -min 0 $pair_ports
repair_timing -setup -skip_pin_swap

global_route -start_incremental
detailed_placement
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

save_stage route_global
estimate_parasitics -global_routing
report_stage_timing route_global

# Detailed routing starts from a route with few gcell edges over their
# adjusted capacity, which it clears where the notch's corner meets the
# strip. The adjustment keeps a tenth of the tracks in reserve, and with the
# allocator's pair input register 117 edges stood over it, every one with
# free tracks left, and routed with no violation; 150 is the gate. Setup
# that is still missed is left to the report, since at the top much of it
# follows from the partitions' views.
set overflow [drc_markers $congestion]
puts "route: $overflow gcell edges over capacity"
if {$overflow > $overflow_limit} {
  error "global route leaves $overflow gcell edges over capacity, see reports/congestion.rpt"
}
