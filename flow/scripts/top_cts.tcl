# Top clock trees: a register tree for clk and ring_clk, and a clk trunk
# down both vertical channels to the partitions' clock pins, balanced
# against the partitions' insertion delay from their timing views

set design $::env(BUILD_DIR)/place.odb
source flow/scripts/top_setup.tcl
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, whose 19 ohm/um the tree will mostly
# see, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set vt [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set tree_buffer BUFx12_ASAP7_75t_$vt
set tap_buffer BUFx16f_ASAP7_75t_$vt
set delay_buffer BUFx4_ASAP7_75t_$vt

# Partition clock pins
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] == 0} {
  error "no partition clock pin on $::env(CLOCK_PORT)"
}

# The tree builder would put the partitions on a tree of their own and
# balance it coarsely against the registers, so their pins leave the clock
# net until the register tree is built.
foreach iterm $partition_pins {
  $iterm disconnect
}

# Register trees of both clocks from their ports. The registers sit in
# narrow channels and strips between the partitions, and a tree that steers
# its branch points around the partitions spread the middle 98% of their
# arrivals over 195 ps after legalization. Built across the partitions and
# then legalized into the channels, with sink clustering and without the
# builder's dummy loads, they spread over 128 ps, with 1,328 clock cells
# in place of 2,233.
clock_tree_synthesis \
  -root_buf $tree_buffer \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt $tree_buffer] \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -repair_clock_nets

# Clock buffer ahead of the given loads of a net, or of all its loads.
# insert_buffer numbers its names, so the buffer and its output net are
# given theirs again.
proc clock_buffer {cell net loads x y name} {
  if {[llength $loads] == 1} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name $name]
  } elseif {[llength $loads] > 1} {
    set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name $name -net_name $name]
  } else {
    set inst [insert_buffer -buffer_cell $cell -net $net \
      -location [list $x $y] -buffer_name $name -net_name $name]
  }
  set block [ord::get_db_block]
  set buffer [$block findInst [get_full_name $inst]]
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename $name
  return $name
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Root buffer at the north edge, driving the register tree and the trunk
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[um [$port_box yMin]] - 3.0}]
clock_buffer $tree_buffer [$clock_net getName] {} $root_x $root_y clk_root
foreach iterm $partition_pins {
  $iterm connect [$block findNet clk_root]
}

# Tap beside each partition clock pin, 2 um out into the channel
set taps {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set outline [$inst getBBox]
  set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {[$pin xMax] >= [$outline xMax]} {
    set x [expr {$x + 2.0}]
  } elseif {[$pin xMin] <= [$outline xMin]} {
    set x [expr {$x - 2.0}]
  } elseif {[$pin yMax] >= [$outline yMax]} {
    set y [expr {$y + 2.0}]
  } else {
    set y [expr {$y - 2.0}]
  }
  lappend taps [list [$inst getName] $x $y]
}

# Trunks. Taps more than 20 um west or east of the root hang on a trunk
# buffer in their vertical channel, halfway between them, which a corner
# buffer at the top of the channel drives. Taps below the root, such as
# the evaluator's, hang on the root net.
array set column {}
foreach tap $taps {
  lassign $tap name x y
  if {$x < $root_x - 20} {
    lappend column(west) $tap
  } elseif {$x > $root_x + 20} {
    lappend column(east) $tap
  } else {
    lappend column(center) $tap
  }
}
foreach side {west east} {
  if {![info exists column($side)]} {
    continue
  }
  set x 0.0
  set y 0.0
  set pins {}
  foreach tap $column($side) {
    lassign $tap name tap_x tap_y
    set x [expr {$x + $tap_x / [llength $column($side)]}]
    set y [expr {$y + $tap_y / [llength $column($side)]}]
    lappend pins [get_pins $name/$::env(CLOCK_PORT)]
  }
  clock_buffer $tree_buffer clk_root $pins $x $root_y clk_corner_$side
  clock_buffer $tree_buffer clk_corner_$side $pins $x $y clk_trunk_$side
}
foreach tap $taps {
  lassign $tap name x y
  set pin [get_pins $name/$::env(CLOCK_PORT)]
  set net [get_full_name [get_nets -of_objects $pin]]
  clock_buffer $tap_buffer $net $pin $x $y clk_tap_$name
}
detailed_placement

# Insertion delay inside a partition: the clock tree path of its clock pin
# in the Liberty view of this corner, at the slew that the pin sees. A
# placed partition's view has an ideal clock and no such path, so it
# counts 0.
proc liberty_insertion {file pin_name slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  if {$start < 0} {
    error "$file has no pin $pin_name"
  }
  set depth 0
  set end $start
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        set end $index
        break
      }
    }
  }
  set body [string range $text $start $end]
  set delays {}
  foreach {match type group} [regexp -all -inline \
      {timing_type\s*:\s*(min_clock_tree_path|max_clock_tree_path)\s*;(.*?)\}\s*\}} $body] {
    set times {}
    regexp {index_1\s*\(\s*"([^"]*)"} $group -> times
    regexp {values\s*\(\s*"([^"]*)"} $group -> values
    set values [split [string map {" " ""} $values] ,]
    set times [split [string map {" " ""} $times] ,]
    set delay [lindex $values 0]
    for {set i 1} {$i < [llength $times]} {incr i} {
      set low [lindex $times [expr {$i - 1}]]
      set high [lindex $times $i]
      if {$slew <= $high || $i == [llength $times] - 1} {
        set fraction [expr {($slew - $low) / ($high - $low)}]
        set fraction [expr {max(0.0, min(1.0, $fraction))}]
        set delay [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend delays $delay
  }
  if {[llength $delays] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

# Late rising clock arrival at a pin, in ps, which is that of the slow
# corner
proc late_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

# Balance at the slow corner. Each partition's pin arrival plus its
# insertion delay, and the mean of the top's registers, are brought up to
# the latest of them by delay buffers ahead of the tap or ahead of the
# register tree. Delay is only ever added, so each round adds the whole
# stages that fit in the gap, at a stage delay taken from the round before
# and first set high.
set_propagated_clock [all_clocks]
set stage_delay 30.0
set stages 0
proc branch_arrivals {taps} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  set pins [get_pins -of_objects [all_registers -clock $::env(CLOCK_PORT) -edge_triggered] \
    -filter "is_clock"]
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  set arrivals [dict create registers [expr {$total / [llength $pins]}]]
  foreach tap $taps {
    set name [lindex $tap 0]
    set pin [get_pins $name/$::env(CLOCK_PORT)]
    set level [get_property [get_cells $name] ref_name]
    set slew [sta::time_sta_ui [get_property $pin slew_max]]
    set insertion [liberty_insertion build/$level/views/${level}_slow.lib $::env(CLOCK_PORT) $slew]
    set arrival [late_arrival $pin]
    puts [format "Clock balance: %s pin %.1f ps, insertion %.1f ps" $name $arrival $insertion]
    dict set arrivals $name [expr {$arrival + $insertion}]
  }
  puts [format "Clock balance: registers %.1f ps" [dict get $arrivals registers]]
  return $arrivals
}
set arrivals [branch_arrivals $taps]
for {set round 0} {$round < 8} {incr round} {
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added {}
  dict for {branch arrival} $arrivals {
    set count [expr {int(($target - $arrival) / $stage_delay)}]
    if {$count == 0} {
      continue
    }
    dict set added $branch $count
    for {set i 0} {$i < $count} {incr i} {
      incr stages
      if {$branch eq "registers"} {
        set loads {}
        foreach load [get_pins -of_objects [get_nets clk_root] -filter "direction == input"] {
          set cell [get_full_name [get_cells -of_objects $load]]
          if {![string match clk_corner_* $cell] && ![string match clk_tap_* $cell]} {
            lappend loads $load
          }
        }
        clock_buffer $delay_buffer clk_root $loads $root_x [expr {$root_y - 1.0}] \
          clk_delay_registers_$stages
      } else {
        set tap_input [get_pins clk_tap_$branch/A]
        set net [get_full_name [get_nets -of_objects $tap_input]]
        lassign [[$block findInst clk_tap_$branch] getLocation] x y
        clock_buffer $delay_buffer $net $tap_input [um $x] [um $y] clk_delay_${branch}_$stages
      }
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  detailed_placement
  set before $arrivals
  set arrivals [branch_arrivals $taps]
  set gains {}
  dict for {branch count} $added {
    lappend gains [expr {([dict get $arrivals $branch] - [dict get $before $branch]) / $count}]
  }
  set stage_delay [expr {max(5.0, [tcl::mathfunc::max {*}$gains])}]
  puts [format "Clock balance: round %d, stage delay %.1f ps" $round $stage_delay]
}

# Port budgets count from the tree's mean register arrival, so the
# constraints are read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance after the tree, with the test inputs free as at
# placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair on the functional mode. The worst paths are RTL depth that
# no sizing closes, so the effort stops after a bounded number of passes.
repair_timing -setup -setup_margin 0 -max_passes 6

# Hold at both corners with the test inputs free, so that shift paths along
# the chains are repaired too. The margin covers the step from placement
# estimates to extracted wires. The kit's hold cells (HB*xp67) are kept
# out of the rest of the flow as thin cells, but a chain of buffers on
# each of some 5,000 short scan and lane paths ran past 30% of the cells
# (RSZ-0060), so they are freed for this repair.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/cts.odb

# Reports
set stage cts
source flow/scripts/top_report.tcl
