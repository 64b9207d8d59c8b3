# Split the ordered port names of one read lane into groups of consecutive
# bits. The slice and the evaluator lay these groups along their edges in
# the same order, so that every bit crosses the vertical channel straight.
proc lane_groups {names count} {
  set size [expr {([llength $names] + $count - 1) / $count}]
  set groups {}
  for {set start 0} {$start < [llength $names]} {incr start $size} {
    lappend groups [lrange $names $start [expr {$start + $size - 1}]]
  }
  return $groups
}
