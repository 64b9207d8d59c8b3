# Top global route: signals on M2 to M7 around and over the partitions,
# whose abstracts block M1 to M6, then hold repair on the routed estimate

set design $::env(BUILD_DIR)/cts.odb
source flow/scripts/top_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Routing views of the partitions. The global router takes an obstruction
# on one layer as blocking the layer above it too, so over the partitions
# it saw no M7 at all and kept the top's wires in the channels. Each
# partition is therefore routed here on a copy of its abstract without
# obstructions, each of which becomes a full region adjustment on its own
# layer, and gets its abstract back for timing and repair. The copy has a
# name of its own, since the detailed router reads a block's obstructions
# by name, and a timing model under that name, which the swap needs.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set origin [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MY {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    MX {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    R180 {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    default {
      error "global route: [$inst getName] has an orientation ([$inst getOrient]) without a routing view"
    }
  }
  set x [$origin xMin]
  set y [$origin yMin]
  return [list [ord::dbu_to_microns [expr {$x + $x0}]] [ord::dbu_to_microns [expr {$y + $y0}]] \
    [ord::dbu_to_microns [expr {$x + $x1}]] [ord::dbu_to_microns [expr {$y + $y1}]]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set routing_views {}
set routed_partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $routing_views $name]} {
    set channel [open build/$name/views/$name.lef]
    set lef [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $lef]
    set end [string first "\n  END\n" $lef $start]
    if {$start < 0 || $end < 0} {
      error "global route: the abstract of $name has no obstructions"
    }
    set lef [string replace $lef [expr {$start + 1}] [expr {$end + 6}]]
    set lef [string map [list "MACRO $name\n" "MACRO ${name}_routing\n" \
      "END $name\n" "END ${name}_routing\n"] $lef]
    set channel [open $build/${name}_routing.lef w]
    puts -nonewline $channel $lef
    close $channel
    read_lef $build/${name}_routing.lef
    foreach corner {slow fast} {
      set channel [open build/$name/views/${name}_$corner.lib]
      set model [read $channel]
      close $channel
      set model [string map [list "library (${name}_$corner)" "library (${name}_routing_$corner)" \
        "cell (\"$name\")" "cell (\"${name}_routing\")"] $model]
      set channel [open $build/${name}_routing_$corner.lib w]
      puts -nonewline $channel $model
      close $channel
      read_liberty -corner $corner $build/${name}_routing_$corner.lib
    }
    set view [[ord::get_db] findMaster ${name}_routing]
    if {$view eq "NULL" || [get_lib_cells -quiet */${name}_routing] eq ""} {
      error "global route: no routing view of $name"
    }
    dict set routing_views $name $view
  }
  set adjusted 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest \
        || [$layer getRoutingLevel] > $highest} {
      continue
    }
    set_global_routing_region_adjustment [placed_box $inst $box] \
      -layer [$layer getName] -adjustment 1.0
    incr adjusted
  }
  if {$adjusted == 0} {
    error "global route: [$inst getName] blocks no routing layer"
  }
  if {![$inst swapMaster [dict get $routing_views $name]]} {
    error "global route: [$inst getName] does not take its routing view"
  }
  lappend routed_partitions $inst $master
}

# Clock nets on the default rule. While overflow is left after its passes,
# the global router drops the non-default rule of one clock net and starts
# all its passes again; with the 301 nets of the top's tree that took about
# ten minutes a net at 65e84a6.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Global route: $ndr_nets clock nets put on the default rule"

# The setup's 0.25 adjustment stands on every layer. Half of M2 and a third
# of M3 taken away kept global routing in overflow repair for over five
# minutes.
set reports $build/reports
file mkdir $reports
file delete -force $reports/global_route_congestion.rpt
global_route -guide_file $build/global_route.guide \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/global_route_congestion.rpt \
  -allow_congestion -verbose
foreach {inst master} $routed_partitions {
  if {![$inst swapMaster $master]} {
    error "global route: [$inst getName] does not take its abstract back"
  }
}

# Antennas. The kit's technology LEF has no antenna rules and its library
# no diode, so there is nothing to repair, and the check only confirms it.
check_antennas -report_file $reports/global_route_antennas.txt

# Slew and capacitance left by setup repair's clones, then hold, on the
# routed estimate with the test inputs free as at the tree. New buffers are
# routed incrementally.
#
# On a route with overflow the incremental router searches the congested
# neighbours of every new buffer, and repair_design then made no progress in
# 20 minutes (FastRouteCore::getCongestionNets under updateDirtyRoutes). The
# repair therefore runs only on a route without congested cells, and a
# congested top goes on without it.
set congested 0
if {[file exists $reports/global_route_congestion.rpt]} {
  set report [open $reports/global_route_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "Global route: $congested congested cells"
if {$congested > 0} {
  puts "Global route: repair skipped, since the route has overflow"
} else {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental -guide_file $build/global_route.guide \
    -congestion_report_file $reports/global_route_congestion.rpt
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $build/global_route.odb

set stage global_route
source flow/scripts/top_report.tcl
