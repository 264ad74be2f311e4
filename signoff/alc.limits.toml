# Kelowna-RF allocator partition, limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # twice the allocator estimate of 30,000

[limits]
ir_drop_pct = 1.0                  # allocator's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 5.0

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

# outline fixed at RTL freeze: 44.928 x 101.52 um, routed utilization 62%
[[goal]]
figure = "die_area_um2"
max = 4562
