# Top crossings through the evaluator, kept free of its own signal wires on
# M6. The evaluator stands between the two vertical channels over the full
# height of both slice rows, and the top has no other east-west layer over
# it.
#
# The band at mid height (top at 91.8 to 132.1 um), 40.32 um high, carries
# the top's wires between the channels: 630 M6 tracks, about 390 for the
# top once the supply straps, which still run through it, and the global
# router's 0.25 adjustment are taken off. Its edges lie on the 0.192 um
# grid of the top's partition origins.
#
# Along each side edge a corridor of 24 um widens the vertical channel for
# the top's jogs between its channel wires and M7 over the block. Without
# the corridors, a probe of the top's global route on its placement of
# 65e84a6 with corridors on the slices only left 850 overflows on M6 over
# the evaluator next to the channels, and 224 with corridors of 28 um here
# too.
set crossing_layer M6
set crossing_die [[ord::get_db_block] getDieArea]
set crossing_width [ord::dbu_to_microns [$crossing_die xMax]]
set crossing_height [ord::dbu_to_microns [$crossing_die yMax]]
set crossing_corridor 24
set crossing_boxes [list \
  [list 0 71.04 $crossing_width 111.36] \
  [list 0 0 $crossing_corridor $crossing_height] \
  [list [expr {$crossing_width - $crossing_corridor}] 0 $crossing_width $crossing_height]]
