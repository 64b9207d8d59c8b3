# Electrical repair, legal placement and the placement reports

set design $::env(BUILD_DIR)/global_place.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair sees the scan enables too: held at 0 by the SDC, their nets would
# keep one driver for every flop.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
source flow/scripts/report.tcl
