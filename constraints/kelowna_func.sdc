set period 833
set reg_period 5000

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional operation, so the scan multiplexers and the
# clock gates' test pins are timed on their functional inputs only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_reg]

# sequencer
set_input_delay {*}$core -max 330 [get_ports {seq_valid seq_pair[*]}]
set_input_delay {*}$core -min 0 [get_ports {seq_valid seq_pair[*]}]
set_output_delay {*}$core -max 300 [get_ports seq_stall]
set_output_delay {*}$core -min 0 [get_ports seq_stall]

# ALU
set_output_delay {*}$core -max 300 [get_ports {opnd_valid_s* opnd_data_s*}]
set_output_delay {*}$core -min 0 [get_ports {opnd_valid_s* opnd_data_s*}]
set_input_delay {*}$core -max 415 [get_ports res_data_s*]
set_input_delay {*}$core -min 0 [get_ports res_data_s*]

# constant load
set_input_delay {*}$core -max 455 [get_ports {cload_valid cload_addr[*] cload_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cload_valid cload_addr[*] cload_data[*]}]
set_output_delay {*}$core -max 455 [get_ports cload_ready]
set_output_delay {*}$core -min 0 [get_ports cload_ready]

# register port
set_input_delay {*}$register_port -max 2250 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_port -max 2250 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan, on the clock of each chain (chain 20 holds the clk_reg flip-flops)
set scan_in_core [get_ports scan_en]
set scan_out_core {}
for {set chain 0} {$chain < 20} {incr chain} {
  set scan_in_core [concat $scan_in_core [get_ports "scan_in\[$chain\]"]]
  set scan_out_core [concat $scan_out_core [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core -max [expr {0.4 * $period}] $scan_in_core
set_input_delay {*}$core -min 0 $scan_in_core
set_output_delay {*}$core -max [expr {0.4 * $period}] $scan_out_core
set_output_delay {*}$core -min 0 $scan_out_core
set_input_delay {*}$register_port -max [expr {0.4 * $reg_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_port -max [expr {0.4 * $reg_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[20]}]

# resets
# Both resets are asserted asynchronously and leave reset through their own
# synchronizers, so their ports get a bound of one core period to the
# synchronizer flip-flops and no removal check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register-port crossing
# The request is synchronized into clk inside the allocator, and the fields
# that it qualifies are held while it is high. Each path is bounded by one
# core period and has no hold check.
set towards_core [get_pins {u_alc/rac_req u_alc/rac_we u_alc/rac_addr[*] u_alc/rac_wdata[*]}]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to $towards_core
set_false_path -hold -from [get_clocks clk_reg] -to $towards_core

# The acknowledge is synchronized into clk_reg at the top, and the read data
# that it qualifies is held while it is high. They leave the allocator on
# u_alc/rac_ack and u_alc/rac_rdata and are the only paths from clk to
# clk_reg. Same bound as the request.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
