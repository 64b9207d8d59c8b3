# Clock tree, routing and finishing settings shared by the hardened partitions

# Clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_L

# Timing repair after the tree and after global routing (ps). The margin
# covers the 4 to 6 ps by which hold inside a block reads worse in a flat
# run of the top.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
export SETUP_REPAIR_TNS = 5

# Setup repair on global-route parasitics is capped. On the evaluator, with
# the worst path behind a clock-gate enable, it ran 35 minutes without
# moving the worst slack, and on the slice 1,300 iterations gained nothing
# after the first 40.
export SETUP_REPAIR_ITERATIONS = 300

# Delay cells, barred elsewhere as thin cells, serve hold repair alone. With
# plain buffers the slice took 2,800 hold buffers, most on scan paths.
export HOLD_DELAY_CELLS = */HB*_ASAP7_75t_*

# Fill, decap first, in every Vt: a filler must carry its neighbours'
# threshold implant (DPL-0050 otherwise)
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# Stream out
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*
