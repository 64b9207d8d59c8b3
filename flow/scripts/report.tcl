# Placement figures: cells, area, utilization, Vt mix and slow-corner timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Cells by kind
array set count {logic 0 flop 0 gate 0 buffer 0 tap 0 macro 0 slvt 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr count(macro)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    TAPCELL* { incr count(tap) }
    SDFH* { incr count(flop) }
    ICG* { incr count(gate) }
    BUF* { incr count(buffer) }
    default { incr count(logic) }
  }
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]
set cells [expr {$count(logic) + $count(flop) + $count(gate) + $count(buffer)}]

# Timing at the slow corner. Before the clock tree every register sees the
# ideal clock. The estimated insertion delay is the same at every flop and
# SRAM, so it moves no slack, but a clock gate sits above its flops' last
# buffers and sees the clock about 70 ps earlier, which its enable path loses.
set_clock_latency 250 [get_clocks clk]
set gates [get_cells -filter "ref_name =~ ICGx*" *]
if {[llength $gates] > 0} {
  set_clock_latency 180 [get_pins -of_objects $gates -filter "name == CLK"]
  set_clock_latency 250 [get_pins -of_objects $gates -filter "name == GCLK"]
}
estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

set summary [open $reports/place_summary.txt w]
puts $summary "outline_um [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}]"
puts $summary "core_um [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}]"
puts $summary "cells $cells"
puts $summary "logic_cells $count(logic)"
puts $summary "flops $count(flop)"
puts $summary "clock_gates $count(gate)"
puts $summary "buffers $count(buffer)"
puts $summary "taps $count(tap)"
puts $summary "macros $count(macro)"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $count(slvt) / $cells}]]"
puts $summary "wns_ps [format %.1f [sta::time_sta_ui $wns]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui $tns]]"
puts $summary "hold_slack_ps [format %.1f [sta::time_sta_ui $hold]]"
close $summary

report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_worst_paths.txt
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_slack.txt
