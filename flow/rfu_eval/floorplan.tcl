# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. Synthesis gives 10,843 um2 of standard cells (92,894 cells,
# 9,545 flops). The slice grew by 1.21 from synthesis to placement (scan
# flops, taps and the buffers of timing-driven placement), and the
# evaluator has the same share of flops, so placement holds about
# 13,150 um2. At 52% that needs a core of 25,290 um2: 79.49 x 318.06 um at
# 1:4, which is 1,472 sites by 1,178 rows. The die adds 1.08 um on each side.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 81.648 320.22} \
  -core_area {1.08 1.08 80.568 319.14}
source $platform/openRoad/make_tracks.tcl
