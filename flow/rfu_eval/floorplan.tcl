# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. The evaluator spans both slice rows and the middle channel between
# them, so that every lane pin faces its slice across one vertical channel:
# the die is 2 x 85.32 + 11.88 = 182.52 um tall (676 rows) and the core
# 180.36 um. At 65e84a6 the placed evaluator filled 47.8% of a core 103.68 um
# wide. A core of 97.2 um, which is 1,800 sites and 225 steps of the top's
# 0.432 um grid, gives about 51%, and the die adds 1.08 um on each side.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 99.36 182.52} \
  -core_area {1.08 1.08 98.28 181.44}
source flow/common/tracks.tcl
