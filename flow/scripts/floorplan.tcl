# Floorplan: outline, macros, pins, rows, taps and scan flops

set design $::env(BUILD_DIR)/synth.v
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)

# Outline, macros and pins
source flow/$::env(LEVEL)/floorplan.tcl
source flow/$::env(LEVEL)/pins.tcl

# Rows around the macros, well taps and end caps
set vt [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt \
  -endcap_master TAPCELL_ASAP7_75t_$vt \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Clock gates that synthesis left with a constant enable
source flow/scripts/clock_gate_ties.tcl

# Scan flops and clock-gate test enables
source flow/scripts/scan_insert.tcl

# One tie cell per constant pin
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H] 0]

write_db $build/floorplan.odb
