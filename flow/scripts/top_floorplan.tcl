# Top floorplan: outline, partitions, pins, channel rows, taps and scan flops

set design $::env(BUILD_DIR)/synth.v
source flow/scripts/top_setup.tcl
read_sdc $::env(SDC_FILE)

# Outline, partitions and pins
source flow/rfu_top/floorplan.tcl
source flow/rfu_top/pins.tcl

# Rows in the channels only, well taps and end caps
set vt [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt \
  -endcap_master TAPCELL_ASAP7_75t_$vt \
  -halo_width_x $::env(PARTITION_HALO) \
  -halo_width_y $::env(PARTITION_HALO)

# Clock gates that synthesis left with a constant enable, and scan flops
# and clock-gate test enables, as in the partitions
source flow/scripts/clock_gate_ties.tcl
source flow/scripts/scan_insert.tcl

# The partitions' scan ports stay on the top's scan ports, as in the RTL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[} $pin -> direction]} {
      continue
    }
    set net [$iterm getNet]
    set ports {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
    }
    if {![string match "scan_$direction\\\[*" [lindex $ports 0]]} {
      error "[$inst getName]/$pin is not on a scan_$direction port"
    }
  }
}

# One tie cell per constant pin
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$vt/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$vt/H] 0]

write_db $build/floorplan.odb
