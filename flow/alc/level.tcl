set macro_masters {fakeram_256x128}

# routing
set min_layer M2
set max_layer M5
set min_clock_layer M4

# global placement
set place_density 0.65

# scan
# The register-port request passes a two-flop synchronizer, whose first
# stage must not end a chain.
set scan_chains 2
set scan_avoid_last {*sync*meta*}

source [file dirname [info script]]/../common/platform.tcl
