# Top power grid: M1 and M2 rails in the channels, M7 straps over the whole
# die, joined to the partitions' M6 supply pins, and a mesh on M8 and M9

set design $::env(BUILD_DIR)/floorplan.odb
source flow/scripts/top_setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails and top straps. The M7 pitch of 5.4 um puts at least one
# pair of straps in each 11 um vertical channel, so that every row segment
# reaches the mesh. Via pitches keep the deck's cut spacing: 0.078 um for
# the 32 nm cuts up to V7 (45 nm apart), 0.114 um for V8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins under the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rfu_slice rfu_eval}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Each supply in one piece, channel rails and partitions included
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
