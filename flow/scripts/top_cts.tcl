# Top clock trees: for clk, a register tree in each region of the channels
# on a trunk of its own, and trunks down both vertical channels to the
# partitions' clock pins, all balanced against the partitions' insertion
# delay from their timing views; for ring_clk, one tree from its port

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
set root_buffer BUFx16f_ASAP7_75t_$vt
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

# The partitions' clock pins leave the clock net until the register trees
# are built, and join the root on trunks of their own.
foreach iterm $partition_pins {
  $iterm disconnect
}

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

# Channel geometry, from the partitions' outlines. The top's registers sit
# in the north and south strips, the two vertical channels beside the
# evaluator and the middle channels between the slices.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set die_box [$block getDieArea]
set north_edge [$die_box yMin]
set south_edge [$die_box yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  set north_edge [expr {max($north_edge, [$box yMax])}]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  if {[[$inst getMaster] getName] eq "rfu_eval"} {
    set evaluator $box
  }
}
set west_slices [$die_box xMin]
set east_slices [$die_box xMax]
set middle_low [$die_box yMin]
set middle_high [$die_box yMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] <= [$evaluator xMin]} {
    set west_slices [expr {max($west_slices, [$box xMax])}]
    if {[$box yMin] > $south_edge} {
      set middle_high [expr {min($middle_high, [$box yMin])}]
    }
    if {[$box yMax] < $north_edge} {
      set middle_low [expr {max($middle_low, [$box yMax])}]
    }
  } elseif {[$box xMin] >= [$evaluator xMax]} {
    set east_slices [expr {min($east_slices, [$box xMin])}]
  }
}
set center_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set north_y [um [expr {($north_edge + [$die_box yMax]) / 2}]]
set south_y [um [expr {([$die_box yMin] + $south_edge) / 2}]]
set middle_y [um [expr {($middle_low + $middle_high) / 2}]]
set west_x [um [expr {($west_slices + [$evaluator xMin]) / 2}]]
set east_x [um [expr {([$evaluator xMax] + $east_slices) / 2}]]

proc channel_region {x y} {
  global north_edge south_edge evaluator west_slices east_slices center_x
  if {$y >= $north_edge} {
    return [expr {$x < $center_x ? "north_west" : "north_east"}]
  } elseif {$y <= $south_edge} {
    return [expr {$x < $center_x ? "south_west" : "south_east"}]
  } elseif {$x < $west_slices} {
    return middle_west
  } elseif {$x < [$evaluator xMin]} {
    return channel_west
  } elseif {$x > $east_slices} {
    return middle_east
  }
  return channel_east
}

# Register trees, one for each region of the channels. A tree built across
# the die steered its branches over the partitions, where the top has only
# M7 north to south, so its global route detoured those wires through the
# channels, and a level of the tree drove 935 um of wire: at global route
# the registers' latency spread over 552 ps (1061ad3). Here each region
# gets a tree of its own from a root buffer at its centroid, fed by a
# buffered trunk along the channels, and the trunks are balanced below.
proc clock_gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $iterms])}]
    set y [expr {$y + $inst_y / double([llength $iterms])}]
  }
  list [expr {round($x)}] [expr {round($y)}]
}

# A clock gate whose registers lie in several regions gets a copy in each,
# beside its registers there, with the same enables. Each gate then sits
# among its own registers, at the foot of its region's tree.
array set region_sinks {}
set copies 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend region_sinks([channel_region $x $y]) $iterm
    continue
  }
  array unset gated
  foreach load [clock_gate_loads $inst] {
    lassign [[$load getInst] getLocation] x y
    lappend gated([channel_region $x $y]) $load
  }
  set regions [lsort [array names gated]]
  foreach region $regions {
    if {$region eq [lindex $regions 0]} {
      set gate $inst
    } else {
      incr copies
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block [$gate getName]_gclk]
      $gated_net setSigType CLOCK
      [$gate findITerm GCLK] connect $gated_net
      foreach load $gated($region) {
        $load disconnect
        $load connect $gated_net
      }
    }
    lassign [centroid $gated($region)] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend region_sinks($region) [$gate findITerm CLK]
  }
}
puts "Clock gates copied into further regions: $copies"
detailed_placement

# Root buffer at the north edge, driving the trunks
set port_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[um [$port_box yMin]] - 3.0}]
clock_buffer $root_buffer [$clock_net getName] {} $root_x $root_y clk_root

# Trunk to a region root along the channels, with a buffer at each corner
# and about every 60 um between, inserted from the region root back
proc clock_trunk {net load points name} {
  global tree_buffer
  set stops {}
  for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / 60.0)))}]
    for {set k 0} {$k < $count} {incr k} {
      set fraction [expr {double($k) / $count}]
      lappend stops [list [expr {$x1 + ($x0 - $x1) * $fraction}] \
        [expr {$y1 + ($y0 - $y1) * $fraction}]]
    }
  }
  set index 0
  foreach stop [lrange $stops 1 end] {
    lassign $stop x y
    set buffer [clock_buffer $tree_buffer $net [list $load] $x $y ${name}_trunk_$index]
    set load [get_pins $buffer/A]
    incr index
  }
}

set region_roots {}
foreach region [lsort [array names region_sinks]] {
  lassign [centroid $region_sinks($region)] x y
  set x [um $x]
  set y [um $y]
  set name clk_region_$region
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  [$root findITerm A] connect [$block findNet clk_root]
  foreach iterm $region_sinks($region) {
    $iterm disconnect
    $iterm connect $net
  }
  switch -glob $region {
    north_* {set points [list [list $root_x $root_y] [list $x $north_y] [list $x $y]]}
    channel_west {set points [list [list $root_x $root_y] [list $west_x $north_y] [list $west_x $y]]}
    channel_east {set points [list [list $root_x $root_y] [list $east_x $north_y] [list $east_x $y]]}
    middle_west {set points [list [list $root_x $root_y] [list $west_x $north_y] [list $west_x $middle_y] [list $x $y]]}
    middle_east {set points [list [list $root_x $root_y] [list $east_x $north_y] [list $east_x $middle_y] [list $x $y]]}
    south_west {set points [list [list $root_x $root_y] [list $west_x $north_y] [list $west_x $south_y] [list $x $y]]}
    south_east {set points [list [list $root_x $root_y] [list $east_x $north_y] [list $east_x $south_y] [list $x $y]]}
  }
  clock_trunk clk_root [get_pins $name/A] $points $name
  lappend region_roots $name
}
global_connect

# Trees below the region roots and their clock gates, and the ring clock's
# tree from its port. With its roots named, the tree builder does not follow
# the clock gates, so their outputs are named too.
set tree_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
foreach name $region_roots {
  lappend tree_nets $name
  foreach iterm [[$block findNet $name] getITerms] {
    set gate_output [[$iterm getInst] findITerm GCLK]
    if {$gate_output ne "NULL"} {
      lappend tree_nets [[$gate_output getNet] getName]
    }
  }
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $tree_buffer \
  -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt $tree_buffer] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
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
# insertion delay, and the mean arrival of each region's registers, are
# brought up to the latest of them by delay buffers ahead of the tap or the
# region root. Delay is only ever added, so each round adds the whole
# stages that fit in the gap, at a stage delay taken from the round before
# and first set high.
set_propagated_clock [all_clocks]
set stage_delay 30.0
set stages 0
proc branch_arrivals {taps} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  array set total {}
  array set count {}
  foreach pin [get_pins -of_objects [all_registers -clock $::env(CLOCK_PORT) -edge_triggered] \
      -filter "is_clock"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set region [channel_region $x $y]
    if {![info exists total($region)]} {
      set total($region) 0.0
      set count($region) 0
    }
    set total($region) [expr {$total($region) + [late_arrival $pin]}]
    incr count($region)
  }
  set arrivals [dict create]
  foreach region [lsort [array names total]] {
    dict set arrivals $region [expr {$total($region) / $count($region)}]
    puts [format "Clock balance: %s registers %.1f ps" $region [dict get $arrivals $region]]
  }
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
      if {[$block findInst clk_region_$branch] ne "NULL"} {
        set head clk_region_$branch
      } else {
        set head clk_tap_$branch
      }
      set head_input [get_pins $head/A]
      set net [get_full_name [get_nets -of_objects $head_input]]
      lassign [[$block findInst $head] getLocation] x y
      clock_buffer $delay_buffer $net $head_input [um $x] [um $y] clk_delay_${branch}_$stages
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
