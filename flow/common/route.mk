# Clock tree, routing and finishing settings shared by the hardened partitions

# Clock tree. An empty cluster diameter leaves the tree builder's own.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER ?=

# Timing repair after the tree and after global routing (ps). The margin
# covers the 4 to 6 ps by which hold inside a block reads worse in a flat
# run of the top.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
export SETUP_REPAIR_TNS = 5

# Setup repair stops after this many moves. On the evaluator at -300 ps one
# clock-gate path held WNS for 3,600 moves at global route (40 minutes) while
# TNS crept down by a fraction of a percent; the misses left are RTL work.
export SETUP_REPAIR_ITERATIONS = 800

# Setup repair on the routed database. Where it would change many cells in
# a crowded block, their new wires can cost more than the repair gains, and
# the threshold-voltage stage after it does the setup repair alone.
export ECO_SETUP_REPAIR ?= 1

# A last global route of every net after the repairs, in place of the
# incremental one alone
export GRT_FINAL_REROUTE ?= 0

# Slew and load margin of the repair at global route, in percent of the
# limits
export GRT_SLEW_MARGIN ?= 10

# Delay cells, barred elsewhere as thin cells, serve hold repair alone. With
# plain buffers the slice took 2,800 hold buffers, most on scan paths.
export HOLD_DELAY_CELLS = */HB*_ASAP7_75t_*

# Pin access. The slice routes clean with neither; the evaluator, whose area
# units pack many small cells, left two thirds of its router markers on M2
# as end-of-line keep-outs beside cell pins.
export CELL_PAD_SITES ?= 0
export M2_ADJUSTMENT ?= 0.25

# Cells whose M1 pins the router cannot reach cleanly where they are packed,
# barred from synthesis and repair in the levels that name them
export PIN_ACCESS_DONT_USE ?=

# Stream out
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*
