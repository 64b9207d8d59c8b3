# Final database, netlist, DEF and parasitics, and the sign-off-like reports

set design $::env(BUILD_DIR)/size.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Rows full: fill what routing repair may have left open
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/final.v -remove_cells $physical

# One RC set for the kit, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Port delays measured again on the extracted wires, as sign-off does
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set stage final
source flow/scripts/stage_report.tcl
