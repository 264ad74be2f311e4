source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage route

# Plain fillers of each threshold, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break the spacing to the
# wires above them.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage fill
