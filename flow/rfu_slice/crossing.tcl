# Top crossing over the slice, kept free of its own signal wires on M6: a
# corridor of 32 um along the edge that faces the evaluator across the
# vertical channel. The channel is 11.2 um wide, and the top's wires in it
# reach M7 over the slice, its only other north-south layer there, through
# jogs on M6. Without the corridor those jogs lay on the slice's obstruction:
# the top's global route on its placement of 65e84a6 left 4,949 overflows
# on M6 over the slices, most of them over slices 0 and 2 within 30 um of
# the channel, and 564 with corridors of 28 um on the slices and the
# evaluator.
set crossing_layer M6
set crossing_die [[ord::get_db_block] getDieArea]
set crossing_width [ord::dbu_to_microns [$crossing_die xMax]]
set crossing_height [ord::dbu_to_microns [$crossing_die yMax]]
set crossing_corridor 32
set crossing_boxes [list \
  [list [expr {$crossing_width - $crossing_corridor}] 0 $crossing_width $crossing_height]]
