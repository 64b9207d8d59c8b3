# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. The evaluator spans both slice rows and the middle channel between
# them, so that every lane pin faces its slice across one vertical channel:
# the die is 2 x 85.32 + 11.88 = 182.52 um tall (676 rows) and the core
# 180.36 um. At commit d5d33e5 the evaluator held 8,979 um2 of standard
# cells after global routing (clock tree, hold and setup repair included),
# 56.7% of a core 87.8 um wide, against the specification's 52%. For 52.4%
# at the same stage the core is 95.04 um wide, which is 1,760 sites, and the
# die adds 1.08 um on each side.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 97.2 182.52} \
  -core_area {1.08 1.08 96.12 181.44}
source $platform/openRoad/make_tracks.tcl
