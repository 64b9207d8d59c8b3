# Swaps chosen by vt_choose.tcl, applied to the repaired routed database

set design $::env(BUILD_DIR)/eco.odb
source flow/common/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set swaps [open $build/vt_swaps.tcl]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [$db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "VT swap: no instance $name or master $master"
  }
  $inst swapMaster $cell
  incr count
}
close $swaps
puts "VT swap: $count cells"

write_db $build/vt_swap.odb
