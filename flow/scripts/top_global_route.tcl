# Top global route: signals on M2 to M7 around and over the partitions,
# whose abstracts block M1 to M6, then hold repair on the routed estimate

set design $::env(BUILD_DIR)/cts.odb
source flow/scripts/top_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The setup's 0.25 adjustment stands on every layer. Half of M2 and a third
# of M3 taken away kept global routing in overflow repair for over five
# minutes.
set reports $build/reports
file mkdir $reports
file delete -force $reports/global_route_congestion.rpt
global_route -guide_file $build/global_route.guide \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/global_route_congestion.rpt \
  -allow_congestion -verbose

# Antennas. The kit's technology LEF has no antenna rules and its library
# no diode, so there is nothing to repair, and the check only confirms it.
check_antennas -report_file $reports/global_route_antennas.txt

# Slew and capacitance left by setup repair's clones, then hold, on the
# routed estimate with the test inputs free as at the tree. New buffers are
# routed incrementally.
#
# On a route with overflow the incremental router searches the congested
# neighbours of every new buffer, and repair_design then made no progress in
# 20 minutes (FastRouteCore::getCongestionNets under updateDirtyRoutes). The
# repair therefore runs only on a route without congested cells, and a
# congested top goes on without it.
set congested 0
if {[file exists $reports/global_route_congestion.rpt]} {
  set report [open $reports/global_route_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Global route: $congested congested cells"
if {$congested > 0} {
  puts "Global route: repair skipped, since the route has overflow"
} else {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental -guide_file $build/global_route.guide \
    -congestion_report_file $reports/global_route_congestion.rpt
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $build/global_route.odb

set stage global_route
source flow/scripts/top_report.tcl
