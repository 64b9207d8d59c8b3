# rfu_top: channels around four slices and the evaluator

export DESIGN_NAME = rfu_top
export PLATFORM = asap7

# Synthesis. The partitions are black boxes. Slang elaborates their bodies
# all the same, so every RTL file is read, and only the top's are mapped.
export VERILOG_FILES = $(sort $(abspath $(wildcard rtl/*.sv)))
export SYNTH_BLACKBOXES = rfu_slice rfu_eval
export SYNTH_CANONICALIZE_TCL = $(abspath flow/rfu_top/canonicalize.tcl)
export SDC_FILE = $(abspath flow/constraints/rfu_top.func.sdc)
export SHIFT_SDC_FILE = $(abspath flow/constraints/rfu_top.shift.sdc)
include flow/common/synth.mk

# The SRAM views only give slang the ports of the macros inside the slice
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The top routes up to M7, which runs north to south over the partitions
export MAX_ROUTING_LAYER = M7

# Partitions, each read by its views in build/LEVEL/views
export PARTITIONS = rfu_slice rfu_eval

# Floorplan. The channels between partitions are at most 12 um. The strips
# along the north and south edges hold the write crossbar's halves, whose
# result queues need the room.
export CHANNEL = 12
export EDGE_STRIP = 20
export PARTITION_HALO = 0.54

# Scan: chains 12 to 14 on clk, chain 15 on ring_clk
export SCAN_CHAINS_CLK = 12 13 14
export SCAN_CHAINS_RING = 15

# Placement
export PLACE_DENSITY = 0.55
export CELL_PAD_SITES = 0

# Setup repair after legal placement, with the partitions' knobs (ps)
export SETUP_MARGIN = 0
export SETUP_REPAIR_TNS = 5
export SETUP_REPAIR_ITERATIONS = 800

# Clock tree. The hold margin covers placement estimates against extracted
# wires and the partitions' hold, which flat timing reads a few ps worse.
export CLOCK_PORT = clk
export HOLD_MARGIN = 10

# Routing. The global router rips up and routes again on its overflow for
# up to 15 passes: with the partitions' routing views and the evaluator's
# crossing band, a probe on the placed top went from 21,840 overflows after
# three passes to 7,361 after fifteen. The detailed route stops after its
# fourth pass (iteration 3), which bounds its run time; on the shorted
# routes before the routing views its first pass alone took 91.5 minutes
# at 8 threads and left 2.8 million markers.
export GRT_CONGESTION_ITERATIONS = 15
export DROUTE_END_ITER = 3

# Supply bumps over the M9 straps for the flow's IR drop: 16 um pads on a
# 22 um grid, the two rails alternating, each pad over at least one strap
# of each rail (pairs every 21.6 um). The drop analysis takes the pitch
# and size in whole microns. The partitions' currents are in
# flow/rfu_top/power.mk, which only the final stage reads.
export BUMP_PITCH = 22
export BUMP_SIZE = 16
