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

# The constant memory has a typical view only, so it gets twice the derate of
# the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en is low in functional operation, so the scan multiplexers and the
# clock gates' test pins are timed on their functional inputs only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# sequencer, across the notch edge
# The pair pins feed only the pair input register, so the top takes most of
# the period, and its hold repair pads the pins' minimum delay too.
set_input_delay {*}$core -max 600 [get_ports {seq_valid seq_pair[*]}]
set_input_delay {*}$core -min 30 [get_ports {seq_valid seq_pair[*]}]
set_output_delay {*}$core -max 320 [get_ports seq_stall]
set_output_delay {*}$core -min 0 [get_ports seq_stall]

# constant load from the top's input register, ready back to the left edge
# The register's clock-to-output and the wire across the arm give the pins
# far more than the 30 ps minimum, which keeps a hold buffer off each load
# bit in the allocator.
set_input_delay {*}$core -max 292 [get_ports {cl_valid cl_addr[*] cl_data[*]}]
set_input_delay {*}$core -min 30 [get_ports {cl_valid cl_addr[*] cl_data[*]}]
set_output_delay {*}$core -max 535 [get_ports cl_ready]
set_output_delay {*}$core -min 0 [get_ports cl_ready]

# stations: reset pipeline, debug word, issue and write controls
set_input_delay {*}$core -max 292 [get_ports {rst_n dbg_rdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n dbg_rdata[*]}]
set_output_delay {*}$core -max 292 [get_ports {issue_ctl[*] const_data[*] write_ctl[*]}]
set_output_delay {*}$core -min 0 [get_ports {issue_ctl[*] const_data[*] write_ctl[*]}]

# scan, from the left edge across the arm
set_input_delay {*}$core -max 413 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 413 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# register-port crossing
# The request comes from the clk_reg domain and is synchronized here, and the
# fields that it qualifies are held while it is high. The allocator's share
# of the one-period bound on the crossing is 65%, with no hold check.
set crossing_in [get_ports {rac_req rac_we rac_addr[*] rac_wdata[*]}]
set_max_delay 541 -ignore_clock_latency -from $crossing_in
set_false_path -hold -from $crossing_in

# The acknowledge and the read data it qualifies are taken into clk_reg at
# the top, behind its synchronizer. Same share and no hold check.
set crossing_out [get_ports {rac_ack rac_rdata[*]}]
set_max_delay 541 -ignore_clock_latency -to $crossing_out
set_false_path -hold -to $crossing_out
