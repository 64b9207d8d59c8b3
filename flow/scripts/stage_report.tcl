# Figures of a stage after the clock tree: cells, area, utilization, and
# slack, skew and electrical misses at each corner. Sourced with $stage set
# and the stage's parasitics in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# Cells by kind, fill and decap left out
array set count {logic 0 flop 0 gate 0 buffer 0 clock_buffer 0 tap 0 macro 0 fill 0 slvt 0}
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
  if {[$master getType] eq "CORE_SPACER"} {
    incr count(fill)
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    TAPCELL* { incr count(tap) }
    SDFH* { incr count(flop) }
    ICG* { incr count(gate) }
    BUF* {
      if {[string match clkbuf* [$inst getName]]} {
        incr count(clock_buffer)
      } else {
        incr count(buffer)
      }
    }
    default { incr count(logic) }
  }
  if {[string match *_SL $name]} {
    incr count(slvt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cells [expr {$count(logic) + $count(flop) + $count(gate) + $count(buffer) + $count(clock_buffer)}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary "cells $cells"
foreach kind {logic flop gate buffer clock_buffer tap macro fill} {
  puts $summary "${kind}_cells $count($kind)"
}
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $count(slvt) / $cells}]]"

# Slack and skew by corner, functional mode
foreach corner {slow fast} {
  puts $summary "${corner}_setup_wns_ps [format %.1f [sta::worst_slack -max -scene $corner]]"
  puts $summary "${corner}_setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene $corner]]"
  puts $summary "${corner}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $corner]]"
  puts $summary "${corner}_hold_tns_ps [format %.1f [sta::total_negative_slack -min -scene $corner]]"
}
close $summary

set paths $reports/${stage}_paths.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_clock_skew -setup -scenes slow -digits 1 >> $paths
report_clock_skew -hold -scenes fast -digits 1 >> $paths

set checks $reports/${stage}_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 > $checks
report_check_types -max_delay -min_delay -violators -format end -max_count 200 >> $checks

puts [read [open $reports/${stage}_summary.txt]]
