# Timing repair on the routed database

set design $::env(BUILD_DIR)/route.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Parasitics of the routed wires, one RC set read at both corners
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
define_process_corner -ext_model_index 0 X
extract_routed $build/logs/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Masters as routed, so that only new and resized cells move below
set block [ord::get_db_block]
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal placement of the changed cells alone. Every other cell is locked
# where it was routed, and put back to placed afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_master($name)] && $routed_master($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# A detailed route over the old wires, with only the changed nets taken up,
# left 1.4 million markers on the slice. So every signal wire is taken up,
# and the router starts again from the guides, new ones for changed nets.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "ECO: wires of $taken nets taken up"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

extract_routed $build/logs/eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/eco.odb
