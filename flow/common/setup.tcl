# Libraries, corners, design and estimates shared by the partition stages

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# Timing views: SS 0.63 V 100 C and FF 0.77 V 25 C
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
  # The SRAM models are typical only, the same view at both corners; the
  # SDC derates them.
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Design: the netlist or the previous stage's database
if {[file extension $design] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
} else {
  read_db $design
}

# Cells kept out of repair: thin cells for pin access, flops without scan
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_* */DFFHQN* */DFFL* */SDFL*}]
foreach cell $::env(PIN_ACCESS_DONT_USE) {
  set_dont_use [get_lib_cells */${cell}_ASAP7*]
}

# Parasitics estimates
source $platform/setRC.tcl

# Routing layers, once the floorplan has made the tracks
if {[file extension $design] eq ".odb"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
}

# Free sites either side of each cell for pin access in detailed placement
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
