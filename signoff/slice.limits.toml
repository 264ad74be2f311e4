# Kelowna-RF slice partition, limits from the specification
kind = "block"
kit = "asap7"
cells = 110000                     # twice the slice estimate of 55,000

[limits]
ir_drop_pct = 1.0                  # slice's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: 174.528 x 108.0 um, routed utilization 56%
[[goal]]
figure = "die_area_um2"
max = 18850
