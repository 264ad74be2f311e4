set macro_masters {}
set partitions {slice alc}

# routing
set min_layer M2
set max_layer M9
set min_clock_layer M4

# scan
set scan_chains {clk {18} clk_reg {19 20}}
set scan_avoid_last {*u_ack_sync.meta*}
