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
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
