# Top detailed route on the global route's guides, M2 to M7

set design $::env(BUILD_DIR)/global_route.odb
source flow/scripts/top_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set reports $build/reports
file mkdir $reports
detailed_route \
  -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

check_antennas -report_file $reports/detail_route_antennas.txt
write_db $build/detail_route.odb
