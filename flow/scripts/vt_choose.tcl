# Setup repair by threshold-voltage swaps on the repaired routed database.
# The swaps are chosen here on freshly extracted parasitics and applied in a
# session of its own (vt_swap.tcl), because extraction drops the router's
# patches from the wires in memory.

set design $::env(BUILD_DIR)/eco.odb
source flow/common/setup.tcl

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# The constraints come after the parasitics. The port delays count from the
# registers' mean clock arrival, which the SDC measures as it is read, and
# sign-off measures it on extracted wires. Read before the SPEF, the SDC took
# another reference register, and an input path that this stage had left at
# +5.1 ps read -2.7 ps in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Masters before the repair
set block [ord::get_db_block]
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# Swaps alone. The kit's L, R and SL cells share one layout but for their
# implant layers, so the wires and the extracted parasitics stay valid. The
# resizer's master swap calls back into the global router, which must be set
# up first or the session crashes.
global_route -start_incremental

# Swaps leave every wire in place, so the slack found here is the slack
# that sign-off extracts again. A margin of 5 ps covers the difference
# between this session's extraction and sign-off's.
#
# Hold buffers are left alone: the swap takes any buffer of the same
# function, and turned an HB4xp67 of the evaluator into a BUFx4 of another
# layout, and a faster hold buffer would undo its hold repair anyway.
set margin 5
set hold_buffers [get_cells -filter "ref_name =~ HB*" *]
puts "VT swap: [llength $hold_buffers] hold buffers left alone"
set_dont_touch $hold_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Swap list. The repair's last pass can also size a cell up, which would
# need new wires, so such a cell gets its routed master back and the slack
# is reported again.
set swaps [open $build/vt_swaps.tcl w]
set count 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$routed_master($name) eq $master} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $routed_master($name) {} before
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} after
  if {$before ne $after} {
    puts "VT swap: $name keeps $routed_master($name), not $master"
    $inst swapMaster [[ord::get_db] findMaster $routed_master($name)]
    incr reverted
    continue
  }
  puts $swaps [list $name $master]
  incr count
}
close $swaps
if {$reverted > 0} {
  puts "VT swap: $reverted resized cells kept as routed"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
puts "VT swap: $count cells"
