set period 10000

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_reg -period $period [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_reg]
set edge [expr {0.4 * $period}]

# ports of the clk_reg domain
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] rst_reg_n scan_in[20]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[20]}]
set_input_delay {*}$register_port -max $edge $register_in
set_input_delay {*}$register_port -min 0 $register_in
set_output_delay {*}$register_port -max $edge $register_out
set_output_delay {*}$register_port -min 0 $register_out

# ports of the clk domain
set core_in [get_ports {rst_n seq_valid seq_pair[*] res_data_s* cload_valid cload_addr[*] cload_data[*]}]
set core_out [get_ports {seq_stall opnd_valid_s* opnd_data_s* cload_ready}]
for {set chain 0} {$chain < 20} {incr chain} {
  set core_in [concat $core_in [get_ports "scan_in\[$chain\]"]]
  set core_out [concat $core_out [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core -max $edge $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $edge $core_out
set_output_delay {*}$core -min 0 $core_out

# scan enable, which reaches the flip-flops of both clocks
set_input_delay {*}$core -max $edge [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register_port -max $edge -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]
