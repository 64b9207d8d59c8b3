# rfu_slice pins: every port on the evaluator-facing east edge, clock in the
# middle. Box traffic faces the box SRAMs in the north, link and record
# traffic the link SRAM in the south.

source flow/common/pin_groups.tcl
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$top / 2}]

# Clock
place_pin -pin_name clk -layer M4 -location [list $east $middle] -force_to_die_boundary

# North half, from the corner down to the clock
constrain_edge_groups right [expr {$top - 1}] [expr {$middle + 0.5}] {
  {rd_data_box*}
  {wr_box*}
  {wr_valid wr_kind* wr_addr* wr_ctx*}
  {rd_valid_in rd_addr* rd_box rd_link rd_tag_in* rd_room rd_valid rd_tag[*]}
}

# South half, from the clock down to the corner
constrain_edge_groups right [expr {$middle - 0.5}] 1 {
  {rec_valid rec_take rec_index* rec_box* rec_link*}
  {wr_link* wr_room}
  {commit_*}
  {offer_*}
  {rd_data_link*}
  {inc_valid* inc_addr*}
  {rst clear emit_enable idle err_* slice_id* scan_en test_mode scan_in* scan_out*}
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
