# Top placement: channel cells by timing, pins by connectivity, scan chains,
# port buffers, electrical and setup repair, legal placement and the reports

set design $::env(BUILD_DIR)/pdn.odb
source flow/scripts/top_setup.tcl
read_sdc $::env(SDC_FILE)

# Cells alone, then the pins next to the cells they serve
global_placement -skip_io -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
source flow/rfu_top/pins.tcl

# Timing-driven placement with the pins in place. Routability mode is left
# off: the partitions cover 82% of the core, and the placer's estimate puts
# the demand of every bus that crosses the die over them, where no top cell
# can go. Its inflation loop then only spread the channel logic along the
# channels (+126% area after 26 passes). Channel congestion comes from the
# buses themselves and is checked by global routing.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

source flow/scripts/top_scan.tcl
global_connect
write_db $build/global_place.odb

# Repair sees the scan enables too: held at 0 by the SDC, their nets would
# keep one driver for every flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers on the chip's ports, scan ports included, so that sign-off
# finds a buffer at every switching port
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair on placement parasitics with an ideal clock and the
# partitions' knobs, so the clock tree starts from the netlist it will keep
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
source flow/scripts/report.tcl
