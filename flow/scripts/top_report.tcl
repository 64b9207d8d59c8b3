# Top figures after a stage: cells, slack per corner, clocks, electrical
# limits and unconstrained endpoints, in build/rfu_top/reports/STAGE_*

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Cells and utilization, taps in and fill out
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"

# Slack per corner
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $summary "${name}_wns_${corner}_ps [format %.1f $worst]"
    puts $summary "${name}_tns_${corner}_ns [format %.3f [expr {$total / 1000.0}]]"
  }
}

# Electrical limits
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  report_check_types $option -violators -digits 1 > $reports/${stage}_$check.txt
  set channel [open $reports/${stage}_$check.txt]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $reports/${stage}_$check.txt
  puts $summary "${check}_violations [llength [lsearch -all $lines {*VIOLATED*}]]"
}
close $summary

# Paths, clocks and constraints
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.txt
}
set clocks $reports/${stage}_clocks.txt
report_clock_latency -scenes slow -digits 1 > $clocks
report_clock_latency -scenes fast -digits 1 >> $clocks
report_clock_skew -setup -scenes slow -digits 1 >> $clocks
report_clock_skew -hold -scenes fast -digits 1 >> $clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/${stage}_electrical.txt
check_setup -verbose -unconstrained_endpoints > $reports/${stage}_unconstrained.txt
