# Libraries, partition views, corners and estimates shared by the top stages

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Timing views: SS 0.63 V 100 C and FF 0.77 V 25 C, each partition by its
# model of that corner
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach family [list AO_${vt}_${process}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$family
    }
  }
  foreach level $::env(PARTITIONS) {
    read_liberty -corner $corner build/$level/views/${level}_$corner.lib
  }
}

# Design: the netlist with the partitions' abstracts, or the previous stage
if {[file extension $design] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach level $::env(PARTITIONS) {
    read_lef build/$level/views/$level.lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
} else {
  read_db $design
}

# Cells kept out of repair: thin cells for pin access, flops without scan
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_* */DFFHQN* */DFFL* */SDFL*}]

# Placement padding of the top's own cells, in sites
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)

# Parasitics estimates. The platform gives M8 and M9 no resistance, which
# stops the grid's drop analysis; these are the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Routing layers, once the floorplan has made the tracks
if {[file extension $design] eq ".odb"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}
