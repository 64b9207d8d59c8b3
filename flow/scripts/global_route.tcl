# Global routing, M2 to M6, with repair on global-route parasitics

set design $::env(BUILD_DIR)/cts.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# A level that the top crosses keeps its crossings free of its own signal
# wires
set crossing flow/$::env(LEVEL)/crossing.tcl
if {[file exists $crossing]} {
  source $crossing
  set block [ord::get_db_block]
  foreach box $crossing_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $crossing_layer] \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    puts "Global route: $crossing_layer kept free over $box um"
  }
}

# Route. A level may have every pass weigh wire resistance in the layers
# that it gives the nets of the worst paths. Without it, the evaluator's
# lane inputs, which run 130 um from the side edges to the operand stores,
# were laid on M2 and M3 detours of up to twice their length, with up to
# 240 ps of wire delay (60 ps as first routed).
set resistance_aware {}
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
pin_access
global_route -congestion_iterations 50 {*}$resistance_aware -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical and timing repair, each followed by legal placement and an
# incremental route of the nets it touched
unset_case_analysis [get_ports {scan_en test_mode}]
# Repair inside the slew and load limits: the slice's first routed sign-off
# found one pin at 323 ps against 320 after detailed routing had lengthened
# its net. The load margin stays at 10%.
set slew_margin $::env(GRT_SLEW_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware \
  -congestion_report_file $reports/global_route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
global_route -start_incremental
detailed_placement
# The slice's first build with its channel pins stopped here on 19 gcells
# over by 1 to 3 tracks at its pin corner, after 96 minutes. The router can
# mend that much, so the stage goes on and its report gives the overflow.
global_route -end_incremental {*}$resistance_aware -allow_congestion \
  -congestion_report_file $reports/global_route_congestion_timing.rpt
if {$::env(GRT_FINAL_REROUTE)} {
  # The incremental route lays the repaired nets around the others, on
  # detours that the evaluator's routed repair then found on its worst
  # paths (66 fF on a net that carried 22.5 fF when routed afresh), so
  # every net is routed again from the guides of no earlier pass.
  global_route -congestion_iterations 50 {*}$resistance_aware -allow_congestion -verbose \
    -congestion_report_file $reports/global_route_congestion_final.rpt
}

# Nets that the timing repair lengthened are repaired again on their new
# routes
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware -allow_congestion \
  -congestion_report_file $reports/global_route_congestion_electrical.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
check_placement -verbose

# Antennas. The platform's technology LEF may carry no antenna rules, and
# then there is nothing to repair.
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/global_route_antennas.rpt
}
global_connect

estimate_parasitics -global_routing
write_db $build/global_route.odb
set stage global_route
source flow/scripts/stage_report.tcl
