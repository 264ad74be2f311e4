set macro_masters {fakeregfile_128x64}

# routing
set min_layer M2
set max_layer M6
set min_clock_layer M4

# global placement
set place_density 0.60

# scan
set scan_chains 4
set scan_avoid_last {}

source [file dirname [info script]]/../common/platform.tcl
