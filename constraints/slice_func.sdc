set period 833

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file memories have a typical view only, so they get twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en is low in functional operation, so the scan multiplexers and the
# clock gates' test pins are timed on their functional inputs only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# stations: issue control, constants, write control, reset pipeline, debug word
set_input_delay {*}$core -max 292 [get_ports {rst_n issue_ctl[*] const_data[*] write_ctl[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n issue_ctl[*] const_data[*] write_ctl[*]}]
set_output_delay {*}$core -max 292 [get_ports {dbg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {dbg_rdata[*]}]

# ALU, across the bottom edge
set_output_delay {*}$core -max 320 [get_ports {opnd_valid[*] opnd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {opnd_valid[*] opnd_data[*]}]
set_input_delay {*}$core -max 435 [get_ports {res_data[*]}]
# The results' hold is kept inside the slice, 25 ps early, since the top's
# path from the bottom edge to these pins is a buffer and a short wire.
set_input_delay {*}$core -min -25 [get_ports {res_data[*]}]

# scan, from the left edge along the strip to the farthest site
set_input_delay {*}$core -max 613 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 613 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
