# Clock tree from the partition's clock pin, then setup and hold repair at
# the slow and fast corners

set design $::env(BUILD_DIR)/place.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M5's 19 ohm/um is nearer the truth.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree. The tree builder would give the macros a
# tree of their own and clock them well ahead of the flops, which costs hold
# buffers on every SRAM input. They are hung on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Tree
repair_clock_inverters
set cluster_args {}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend cluster_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable {*}$cluster_args -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Each SRAM clock pin is fed from the net of the register tree (ahead of the
# clock gates) that clocks it nearest the mean register latency at the fast
# corner, through a chain of buffers, one for every 50 um of the way and the
# last next to the pin, which loads 25 fF. No
# ungated leaf lies near the SRAM pins: hung on the nearest leaf net, a pin
# was 115 um from its driver, saw 270 ps of slew and was clocked 150 ps
# after the flops that write it.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

set dbu [$block getDbUnitsPerMicron]
set step [expr {50 * $dbu}]
set stage_delay 25
set target [mean_clock_arrival [get_name [lindex [all_clocks] 0]] fast]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set chain_count 0
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set stages [expr {max(1, int(ceil((abs($dx - $x) + abs($dy - $y)) / double($step))))}]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [expr {[get_property $pin arrival_min_rise] + $stage_delay * $stages}]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
      set chain [list $stages $dx $dy]
    }
  }

  lassign $chain stages dx dy
  set feed $best
  for {set k 0} {$k < $stages} {incr k} {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_${chain_count}_$k]
    set net [odb::dbNet_create $block clknet_sram_${chain_count}_$k]
    $net setSigType CLOCK
    foreach terminal [$buffer getITerms] {
      if {[$terminal isInputSignal]} {
        $terminal connect $feed
      } elseif {[$terminal isOutputSignal]} {
        $terminal connect $net
      }
    }
    $buffer setLocation [expr {$dx + ($x - $dx) * ($k + 1) / $stages}] \
      [expr {$dy + ($y - $dy) * ($k + 1) / $stages}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
  puts "[[$iterm getInst] getName] clock fed from [$best getName] through $stages\
    buffers, about [format %.0f $best_arrival] ps against a mean of [format %.0f $target] ps"
  incr chain_count
}
detailed_placement
estimate_parasitics -placement

# Repair with the scan enables free, so the shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
global_connect

write_db $build/cts.odb
set stage cts
source flow/scripts/stage_report.tcl
