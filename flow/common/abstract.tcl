source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner [string tolower $::env(CORNER)]
open_stage placed [string toupper $corner]
estimate_parasitics -placement

set folder $build_dir/abstract
file mkdir $folder
write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}
