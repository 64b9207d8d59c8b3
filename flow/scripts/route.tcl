# Detailed routing

set design $::env(BUILD_DIR)/global_route.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Decap and fill go in ahead of the router: the decap cells carry M1
# obstructions that could break spacing to wires drawn before them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Antennas, when the technology LEF has rules
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
}

write_db $build/route.odb
