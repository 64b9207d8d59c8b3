# rfu_slice: the specification's limits for this partition
kind = "block"
kit = "asap7"
cells = 44000                          # twice the partition's estimate of 22000

[limits]
ir_drop_pct = 0.6                      # of the 2% per rail; the top keeps 1.4%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SRAM power for static IR drop: 3 mW for a box SRAM and 2 mW for a link SRAM.
# The box-low and link SRAMs are both fakeram_256x64, so both take the box figure.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
