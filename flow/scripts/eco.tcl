# Timing repair on the routed database

set design $::env(BUILD_DIR)/route.odb
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Parasitics of the routed wires, extracted in a session of their own
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Masters as routed, so that only new and resized cells move below
set block [ord::get_db_block]
array set routed_master {}
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]

# Slew and load misses are mended by sizing each driver up, one drive step
# a round, since its wire keeps the routed parasitics. repair_design sizes
# the buffers that it inserts without any parasitics on their new nets
# (EST-0027): on the evaluator at 529a499 it put a BUFx2 on a lane input
# that then drove 70 fF, and setup went from -72.9 to -552.3 ps.
proc drive_strength {name} {
  if {![regexp {x(\d+)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]} {
    return -1
  }
  if {$fraction eq ""} {
    return $whole
  }
  return $whole.$fraction
}

proc stronger_cell {lib_cell} {
  set name [get_name $lib_cell]
  regexp {_ASAP7_75t_\S+$} $name flavor
  regsub {x\d.*$} $name {} family
  set library [get_name [get_property $lib_cell library]]
  set best ""
  foreach cell [get_lib_cells -quiet $library/${family}x*$flavor] {
    if {[get_property $cell dont_use] || ![sta::equiv_cells $lib_cell $cell]} {
      continue
    }
    set strength [drive_strength [get_name $cell]]
    if {$strength > [drive_strength $name]
        && ($best eq "" || $strength < [drive_strength [get_name $best]])} {
      set best $cell
    }
  }
  return $best
}

proc slew_load_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s} $line -> name]} {
      error "ECO: unparsed check line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

for {set round 1} {$round <= 4} {incr round} {
  set sized 0
  set drivers [slew_load_drivers]
  foreach driver $drivers {
    set to [stronger_cell [get_lib_cells -of_objects [get_cells $driver]]]
    if {$to ne ""} {
      replace_cell [get_cells $driver] $to
      incr sized
    }
  }
  puts "ECO: round $round, [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] load misses, [llength $drivers]\
    drivers, $sized sized up"
  if {$sized == 0} {
    break
  }
}

# What sizing leaves is buffered. The new buffers are at least BUFx8, since
# their output nets have no parasitics to size them by. With no miss left
# we buffer nothing: on the evaluator at c08650f sizing had cleared every
# miss, and the 60 buffers put in within a 10% margin stood by their old
# drivers, 59 of them over 50 um from their loads, which took setup from
# -45.7 to -216.8 ps after the route.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_* */BUFx6f_*}]
  set_dont_use $small_buffers
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $small_buffers
}
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
    -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legal placement of the changed cells alone. Every other cell is locked
# where it was routed, and put back to placed afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed_master($name)] && $routed_master($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# The router takes up every net whose pins changed or moved, and keeps the
# other wires as they are
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets taken up"

# The same for each cell that abuts a new or resized one in its row, or
# stands within a site of it: the router stopped on such cells' scan pins
# (DRT-1231, no access point), one after another, when only the changed
# cells' nets were taken up (slice at 0b12c6f: _62575_/SE, whose two
# neighbours the repair had changed).
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![[$inst getMaster] isFiller]} {
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $by_row [$box yMin]]} {
    continue
  }
  foreach other [dict get $by_row [$box yMin]] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] >= [$box xMin] - $site
        && [$other_box xMin] <= [$box xMax] + $site} {
      lappend neighbours $other
    }
  }
}
set near 0
foreach inst [lsort -unique $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr near
    }
  }
}
puts "ECO: wires of $near nets of [llength [lsort -unique $neighbours]] neighbouring cells taken up"

# Nets of pins for which an earlier run of this stage found no access
# point, from the level's list and from the run before in this build
set take_up {}
set listed flow/$::env(LEVEL)/eco_take_up.txt
if {[file exists $listed]} {
  set channel [open $listed]
  foreach line [split [read $channel] "\n"] {
    set pin [string trim $line]
    if {$pin ne "" && [string index $pin 0] ne "#"} {
      lappend take_up $pin
    }
  }
  close $channel
}
if {[info exists ::env(ECO_TAKE_UP)]} {
  foreach pin [regexp -all -inline {\S+} $::env(ECO_TAKE_UP)] {
    if {$pin ni $take_up} {
      lappend take_up $pin
    }
  }
}
foreach pin $take_up {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "ECO: no net on $pin"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: wires of [$net getName] taken up for $pin"
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

# With ECO_REROUTE_ALL set, every signal wire is taken up and the router
# lays all nets again on their guides: the fallback when the incremental
# route stops on a pin without access point (DRT-1231), which on the slice
# at 0b12c6f moved on to a new scan pin in each of three runs.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set all 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "ECO: every signal wire taken up ($all nets), to be routed again on the guides"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The router can stop on a pin for which it finds no access point
# (DRT-1231) on a net that the repair did not touch, whose old wire reaches
# the pin where a changed neighbour now stands (seen on the slice at
# 56131d6). A second route in the same session routed every net again
# (14,240 markers after its first pass, as many as a route from scratch),
# so the stage instead writes such pins to reports/eco_access.txt and
# fails, and the flow runs the whole stage again with ECO_TAKE_UP naming
# them: their nets' wires are then taken up with those of the changed
# cells. A stop with no new such pin leaves no file, and the flow stops.
set access_file $reports/eco_access.txt
file delete $access_file
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins $take_up
  set found 0
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    if {$pin ni $pins} {
      lappend pins $pin
      incr found
    }
  }
  if {$found > 0} {
    set channel [open $access_file w]
    puts $channel [join $pins "\n"]
    close $channel
  }
  error $message
}

# Written before any extraction, which would drop the router's patches. The
# final stage extracts and reports.
write_db $build/eco.odb
