# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. The evaluator spans both slice rows and the middle channel between
# them, so that every lane pin faces its slice across one vertical channel:
# the die is 2 x 85.32 + 11.88 = 182.52 um tall (676 rows) and the core
# 180.36 um. The core is 103.68 um wide, which is 1,920 sites and 240 steps
# of the top's 0.432 um grid, and the die adds 1.08 um on each side. A core
# of 97.2 um reached 54% after global route, and every incremental route
# after the repairs there ended with congestion. This width ends near 51%.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 105.84 182.52} \
  -core_area {1.08 1.08 104.76 181.44}
source flow/common/tracks.tcl
