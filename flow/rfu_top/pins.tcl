# rfu_top pins by interface: clock, reset and treelet control on the north
# edge, node input on the west and node output on the east edge within the
# middle channel, ring, scan and test on the south edge.

source flow/common/pin_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set center [expr {$right / 2}]

# Middle channel, from the slices as placed
set north_row [[$block findInst u_slice0] getBBox]
set south_row [[$block findInst u_slice2] getBBox]
set channel_low [expr {[$south_row yMax] / double($dbu) + 0.5}]
set channel_high [expr {[$north_row yMin] / double($dbu) - 0.5}]

# Clocks in the middle of the north and south edges, above and below the
# evaluator, where the trunks turn into the vertical channels
place_pin -pin_name clk -layer M5 -location [list $center $top] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M5 -location [list $center 0] -force_to_die_boundary

# North edge: reset and treelet control west of the clock
constrain_edge_groups top [expr {$center - 20}] [expr {$center - 1}] {
  {rst_n}
  {tl_start tl_busy tl_done}
}

# Node input and output, in the middle channel
constrain_edge_groups left $channel_high $channel_low {
  {in_valid in_ready in_index* in_box* in_parent* in_child0* in_child1* in_area*}
}
constrain_edge_groups right $channel_high $channel_low {
  {out_valid out_ready out_index* out_box* out_parent* out_child0* out_child1* out_area*}
}

# South edge. Every partition's scan pins sit on its evaluator-facing edge
# next to the middle channel, so the slices' scan ports go at the foot of
# their vertical channel, and the evaluator's and the top's own chains
# under the evaluator, beside the ring clock. The test controls take the
# west end and the ring the east end.
set evaluator [[$block findInst u_eval] getBBox]
set west_foot [expr {[$north_row xMax] / double($dbu)}]
set east_foot [expr {[[[$block findInst u_slice1] getBBox] xMin] / double($dbu)}]
set eval_west [expr {[$evaluator xMin] / double($dbu)}]
set eval_east [expr {[$evaluator xMax] / double($dbu)}]
constrain_edge_groups bottom 1 [expr {$west_foot - 12}] {
  {scan_en test_mode}
}
constrain_edge_groups bottom [expr {$west_foot - 6}] [expr {$eval_west + 6}] {
  {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
  {scan_in[4] scan_in[5] scan_out[4] scan_out[5]}
}
constrain_edge_groups bottom [expr {$eval_west + 12}] [expr {$center - 1}] {
  {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
  {scan_in[12] scan_in[13] scan_in[14] scan_out[12] scan_out[13] scan_out[14]}
}
constrain_edge_groups bottom [expr {$eval_east - 6}] [expr {$east_foot + 6}] {
  {scan_in[2] scan_in[3] scan_out[2] scan_out[3]}
  {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}
}
constrain_edge_groups bottom [expr {$east_foot + 12}] [expr {$right - 1}] {
  {ring_rst_n ring_station* ring_in_* scan_in[15]}
  {ring_out_* scan_out[15]}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
