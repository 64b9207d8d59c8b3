# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. Synthesis gives 8,511 um2 of standard cells (64,605 cells, 7,710
# flops). The partitions grew by 1.21 from synthesis to placement (scan
# flops, taps and the buffers of timing-driven placement), so placement
# holds about 10,300 um2, and at 52% that needs a core of 19,800 um2. The
# evaluator spans both slice rows and the middle channel between them, so
# that every lane pin faces its slice across one vertical channel: the die
# is 2 x 85.32 + 11.88 = 182.52 um tall (676 rows), the core 180.36 um, and
# the core width 19,800 / 180.36 = 109.8 um, which is 2,034 sites. The die
# adds 1.08 um on each side.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 111.996 182.52} \
  -core_area {1.08 1.08 110.916 181.44}
source $platform/openRoad/make_tracks.tcl
