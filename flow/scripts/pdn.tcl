# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

set design $::env(BUILD_DIR)/floorplan.odb
source flow/common/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs. Their M4 supply bars run east to west, so M5 straps over each SRAM
# pick them up and meet the core grid's M6 straps.
if {[llength $::env(MACROS)] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) \
    -halo $::env(MACRO_HALO)
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen
write_db $build/pdn.odb
