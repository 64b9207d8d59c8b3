# rfu_slice pins, drawn as the top-left copy (R0): the evaluator is to the
# east, the middle channel to the south and the die's north edge to the
# north. Only the read data cross the vertical channel, straight into the
# evaluator's lane pins, so the east edge holds them, the clock and scan.
# The write lane and every narrow port face the strip along the die's edge,
# where the top's half of the write crossbar and its control sit, and the
# records face the middle channel, both within 90 um of the evaluator. In
# all four copies these edges face the same way relative to the evaluator.

source flow/common/pin_groups.tcl
source flow/common/lane_groups.tcl
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$top / 2}]

# Clock
place_pin -pin_name clk -layer M4 -location [list $east $middle] -force_to_die_boundary

# Scan and the slice number at the middle-channel end of the east edge
constrain_edge_groups right 1 31 {
  {slice_id* scan_en test_mode scan_in* scan_out*}
}

# Read data, in the band that faces the evaluator's lane of this slice in
# the top (31.5 um to 78 um from the middle-channel end)
set lane [list rd_valid]
for {set bit 0} {$bit < 5} {incr bit} {
  lappend lane "rd_tag\[$bit\]"
}
for {set bit 0} {$bit < 192} {incr bit} {
  lappend lane "rd_data_box\[$bit\]"
}
for {set bit 0} {$bit < 46} {incr bit} {
  lappend lane "rd_data_link\[$bit\]"
}
constrain_edge_groups right 31.5 78 [lane_groups $lane 16]

# Outer edge, west to east towards the evaluator, and the records on the
# middle-channel edge
constrain_edge_groups top [expr {$east - 91}] [expr {$east - 1}] {
  {rst clear emit_enable idle err_*}
  {commit_*}
  {inc_valid* inc_addr*}
  {offer_*}
  {rd_valid_in rd_addr* rd_box rd_link rd_tag_in* rd_room}
  {wr_valid wr_kind* wr_addr* wr_ctx* wr_room in_room wr_link*}
  {wr_box*}
}
constrain_edge_groups bottom [expr {$east - 61}] [expr {$east - 1}] {
  {rec_valid rec_next rec_take rec_index* rec_box* rec_link*}
}

# M4 only on the east edge, whose corridor keeps M6 for the top
# (flow/rfu_slice/crossing.tcl)
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
