# Parasitics of the routed database for its repair. Extraction drops the
# router's patches from the wires in memory, so it runs in a session of its
# own and the repair reads the SPEF.

set design $::env(BUILD_DIR)/route.odb
source flow/common/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
