# Global placement, pins by connectivity, scan chains

set design $::env(BUILD_DIR)/pdn.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)

# Cells alone, then the pins next to the cells they serve
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/$::env(LEVEL)/pins.tcl

# Timing-driven placement with the pins in place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

source flow/scripts/scan_stitch.tcl
global_connect
write_db $build/global_place.odb
