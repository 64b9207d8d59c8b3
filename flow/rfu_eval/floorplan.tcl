# rfu_eval outline: a tall block between the slice columns, slices 0 and 2
# to the west and 1 and 3 to the east.

# Outline. The placed evaluator of commit db51286 holds 8,075 um2 of
# standard cells (59,935 cells, scan flops, taps and placement buffers
# included). Aiming at 51% after placement, so that the clock tree and hold
# repair bring it to the 52% of the specification, needs a core of
# 15,830 um2. The evaluator spans both slice rows and the middle channel
# between them, so that every lane pin faces its slice across one vertical
# channel: the die is 2 x 85.32 + 11.88 = 182.52 um tall (676 rows), the
# core 180.36 um, and the core width 15,830 / 180.36 = 87.8 um, which is
# 1,626 sites. The die adds 1.08 um on each side.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 89.964 182.52} \
  -core_area {1.08 1.08 88.884 181.44}
source $platform/openRoad/make_tracks.tcl
