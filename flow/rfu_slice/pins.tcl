# rfu_slice pins: every port on the evaluator-facing east edge, clock in the
# middle. In all four copies the south end (y = 0) faces the middle channel.
# The write lanes, commits and records sit there, beside the evaluator's
# results, the input records and the way to the output stage. The read data
# face the evaluator's lane pins bit for bit, and the offers, fetch requests
# and increments take the outer end.

source flow/common/pin_groups.tcl
source flow/common/lane_groups.tcl
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$top / 2}]

# Clock
place_pin -pin_name clk -layer M4 -location [list $east $middle] -force_to_die_boundary

# Middle-channel end
constrain_edge_groups right 1 31 {
  {rst clear emit_enable idle err_* slice_id* scan_en test_mode scan_in* scan_out*}
  {rec_valid rec_take rec_index* rec_box* rec_link*}
  {commit_*}
  {wr_valid wr_kind* wr_addr* wr_ctx* wr_room wr_link*}
  {wr_box*}
}

# Read data, in the band that faces the evaluator's lane of this slice in
# the top (31.5 um to 78 um from the middle-channel end). The write lane and
# record pins below take 30 um, since 23 um packed them at 25 a micron and
# global routing overflowed at that corner.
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

# Outer end
constrain_edge_groups right 78.5 [expr {$top - 1}] {
  {offer_*}
  {rd_valid_in rd_addr* rd_box rd_link rd_tag_in* rd_room}
  {inc_valid* inc_addr*}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
