# Timing repair on the routed database

set design $::env(BUILD_DIR)/route.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Parasitics of the routed wires, extracted in a session of their own
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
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
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
    -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
}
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

# The router takes up every net whose pins changed or moved, and keeps the
# other wires as they are
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets taken up"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Written before any extraction, which would drop the router's patches. The
# final stage extracts and reports.
write_db $build/eco.odb
