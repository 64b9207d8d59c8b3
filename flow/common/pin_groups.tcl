# Share the span [from, to] um of one die edge among groups of ports, in the
# order given and in proportion to their bit counts. A group is a list of
# port name patterns.
proc constrain_edge_groups {side from to groups} {
  set names {}
  set total 0
  foreach group $groups {
    set ports {}
    foreach pattern $group {
      foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    lappend names $ports
    incr total [llength $ports]
  }
  set start $from
  foreach ports $names {
    set end [expr {$start + ($to - $from) * [llength $ports] / double($total)}]
    set low [format %.3f [expr {min($start, $end)}]]
    set high [format %.3f [expr {max($start, $end)}]]
    set_io_pin_constraint -region $side:$low-$high -pin_names $ports
    set start $end
  }
}
