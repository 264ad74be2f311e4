# Kelowna-RF top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own estimate of 25,000

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# register port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# sequencer: pair in, stall out
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

# ALU: operands out
[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# ALU: results in
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.415]

# constant load from the distant front end; ready goes back the same way
[[timing.port]]
name = ["cload_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# register port on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports, and every port in shift mode, at 40% of the shift period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput of the workload run: one pair per cycle, six sources for every lane
[[goal]]
figure = "bench_packed_pairs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sources_per_lane_cycle"
min = 6.0

# outline fixed at RTL freeze: bounding box 729.216 x 227.88 um, notch 544.32 x 102.6 um
[[goal]]
figure = "die_area_um2"
max = 166174
