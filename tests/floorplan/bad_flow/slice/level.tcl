set macro_masters {fakeregfile_128x64}

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# scan
set scan_chains 3
set scan_avoid_last {}
