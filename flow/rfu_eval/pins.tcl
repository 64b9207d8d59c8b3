# rfu_eval pins. Each read lane faces the slice it comes from, bit for bit:
# lanes 0 and 2 (slices 0 and 2, north-west and south-west) on the west
# edge, lanes 1 and 3 on the east edge, the northern slice's lane in the
# northern half. The western slices' records cross in the middle of the
# side edges, on M4. Each half of the write crossbar runs along the die's north or
# south edge and gets its own copy of the results and early union on that
# edge of this block. The clock enters in the middle of the north edge.

source flow/common/pin_groups.tcl
source flow/common/lane_groups.tcl
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$top / 2}]
set center [expr {$right / 2}]

proc lane_ports {lane} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names "lane_tag\[[expr {5 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 192} {incr bit} {
    lappend names "lane_box\[[expr {192 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 46} {incr bit} {
    lappend names "lane_link\[[expr {46 * $lane + $bit}]\]"
  }
  return $names
}

proc bus_ports {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Clock
place_pin -pin_name clk -layer M5 -location [list $center $top] -force_to_die_boundary

# Records crossing for the top, in the middle of both side edges, each bit
# at the same height on both so that it runs straight across, on every
# second M4 track.
set record_bits [llength [get_ports through_record_in*]]
set m4_pitch 0.048
set m4_offset 0.024
set first_track [expr {int(ceil(($middle - $record_bits * $m4_pitch - $m4_offset) / $m4_pitch))}]
for {set bit 0} {$bit < $record_bits} {incr bit} {
  set y [expr {$m4_offset + ($first_track + 2 * $bit) * $m4_pitch}]
  place_pin -pin_name "through_record_in\[$bit\]" -layer M4 -location [list 0 $y] \
    -force_to_die_boundary
  place_pin -pin_name "through_record_out\[$bit\]" -layer M4 -location [list $right $y] \
    -force_to_die_boundary
}

# Side edges. Each lane lies in ordered groups over the band that faces its
# slice's read data in the top, 31.5 um to 78 um out from the middle channel,
# whose half width is taken as 5.85 um.
set half_channel 5.85
set near [expr {$half_channel + 31.5}]
set far [expr {$half_channel + 78}]
foreach {side north_lane south_lane} {left 0 2 right 1 3} {
  constrain_edge_groups $side [expr {$middle + $near}] [expr {$middle + $far}] \
    [lane_groups [lane_ports $north_lane] 16]
  constrain_edge_groups $side [expr {$middle - $near}] [expr {$middle - $far}] \
    [lane_groups [lane_ports $south_lane] 16]
}

# North edge: issue and control at the west end, then the north copy of the
# early union west of the clock and of the results east of it. The arrival
# flags and lane_last are per operand set, decoded from all four lanes in
# the top, so they sit next to launch_allow, which enters the same launch
# decision; on the lane edges it cost that decision 80 ps.
constrain_edge_groups top 1 20 {
  {issue_*}
  {rst rotate_enable scan_en test_mode set_free set_free_id* launch}
  {launch_allow lane_last*}
  {slot_arrive*}
}
constrain_edge_groups top 20.5 [expr {$center - 0.5}] {
  {north_nbox_*}
}
constrain_edge_groups top [expr {$center + 0.5}] [expr {$right - 1}] {
  {north_pick_* north_res_*}
}

# South edge: scan, then the south copy
constrain_edge_groups bottom 1 8 {
  {scan_in* scan_out*}
}
constrain_edge_groups bottom 8.5 [expr {$center - 0.5}] {
  {south_nbox_*}
}
constrain_edge_groups bottom [expr {$center + 0.5}] [expr {$right - 1}] {
  {south_pick_* south_res_*}
}

# M4 only on the side edges, whose corridors keep M6 for the top
# (flow/rfu_eval/crossing.tcl)
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 1 \
  -min_distance 1 -min_distance_in_tracks
