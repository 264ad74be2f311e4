source $::env(FLOW_DIR)/$::env(LEVEL)/level.tcl
open_stage route_global

# The kit's technology has no antenna rules and no diode cell, so the check
# is expected to find nothing. Anything it does find stops the flow, since
# there is no cure at hand.
set violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$violations > 0} { error "antenna: $violations violations and no diode cell in the kit" }

save_stage antenna
