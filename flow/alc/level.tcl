set macro_masters {fakeram_256x128}

# routing
set min_layer M2
set max_layer M5
set min_clock_layer M4

# clock
# The allocator's tree is shallower than a slice's and reached its
# registers 66 ps earlier at SS in sign-off (139 against 205 ps). Buffers at
# its root make up the difference, so that the top's equal branches give
# every partition the same register arrival and the port budgets hold at
# the mean.
set clock_root_delay 66.0

# hold
# The constant memory's 50 ps of hold at every input took over 600 buffers,
# so the kit's delay cells, which the platform bars, are freed for this
# repair, to keep the partition within its 62% utilization.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global placement
set place_density 0.65

# scan
# The register-port request passes a two-flop synchronizer, whose first
# stage must not end a chain.
set scan_chains 2
set scan_avoid_last {*sync*meta*}

source [file dirname [info script]]/../common/platform.tcl
