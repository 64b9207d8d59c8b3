# Electrical repair, legal placement and the placement reports

set design $::env(BUILD_DIR)/global_place.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair sees the scan enables too: held at 0 by the SDC, their nets would
# keep one driver for every flop.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers, so each port sees one known cell and its long nets start
# at the edge
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair on placement parasitics with an ideal clock, with the knobs
# of the later stages, so the clock tree starts from the netlist it will
# keep
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
source flow/scripts/report.tcl
