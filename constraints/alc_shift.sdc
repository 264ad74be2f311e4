set period 10000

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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port at 40% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set edge [expr {0.4 * $period}]
set_input_delay {*}$core -max $edge [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $edge [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The pair and load pins reach the same registers in both modes, over the
# same wires and the top's hold padding, so they keep the functional
# minimum. With 0 here the registers' data inputs took some 200 hold
# buffers for a shift mode in which they are not captured.
set_input_delay {*}$core -min 30 [get_ports {seq_valid seq_pair[*] cl_valid cl_addr[*] cl_data[*]}]
