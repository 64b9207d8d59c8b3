# rfu_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 22000                          # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 1.4                      # of the 2% per rail; each partition keeps 0.6%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Node input, west edge, from the adjacent primitive stage
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Node output, east edge, to the BVH write port across the core
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Treelet start and done, north edge
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Register ring, 40% of ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_station*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: a balanced 1,023-node treelet, first record in to last record out
[[goal]]
figure = "bench_treelet_cycles"
max = 2500
