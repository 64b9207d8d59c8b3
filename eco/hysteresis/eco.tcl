# Rotation hysteresis on the routed evaluator

set design build/rfu_eval/final.odb
if {[info exists ::env(ECO_BASE)]} {
  set design $::env(ECO_BASE)
}
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gate netlist of the new select terms
set channel [open $::env(SELECT_NETLIST)]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  error "ECO: the select netlist joins nets with an assign"
}
regexp {\mmodule\s+\w+\s*\(([^)]*)\)} $text -> port_list
set ports [regexp -all -inline {\w+} $port_list]
set gates {}
foreach {match master name pins} [regexp -all -inline \
    {\n\s*(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend gates [list $master $name $connections]
}
puts "ECO: [llength $gates] gates and [llength $ports] ports in the select netlist"

# The ports are base nets of the same names. A rebuilt base whose synthesis
# named them otherwise stops here, before any edit.
foreach port $ports {
  if {[$block findNet $port] eq "NULL"} {
    error "ECO: no net $port in the base"
  }
}

global_route -start_incremental

# Old drivers of the two choices
set touched [dict create]
set removed 0
set swept {}
foreach output {choose_valid choose_second} {
  set net [$block findNet $output]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && [$input isInputSignal]} {
          lappend swept [$input_net getName]
        }
      }
      puts "ECO: removed [$inst getName] ([[$inst getMaster] getName]), driver of $output"
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict set touched $output 1
}

# New cells
set new_cells {}
foreach gate $gates {
  lassign $gate master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master hysteresis$name]
  foreach {pin net_name} $connections {
    if {$net_name in $ports} {
      set net [$block findNet $net_name]
    } else {
      set net [$block findNet hysteresis$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block hysteresis$net_name]
      }
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lappend new_cells $inst
}

# Cells left without a load, back from the old drivers' inputs. Flops and
# clock gates stay whatever they drive.
set lost_load $swept
while {[llength $swept] > 0} {
  set name [lindex $swept 0]
  set swept [lrange $swept 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential]
      || [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  foreach input [$driver getITerms] {
    set input_net [$input getNet]
    if {$input_net ne "NULL" && [$input isInputSignal]} {
      lappend swept [$input_net getName]
      lappend lost_load [$input_net getName]
    }
  }
  puts "ECO: removed [$driver getName] ([[$driver getMaster] getName]), no load left"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
foreach name $lost_load {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}

# Start places: each new cell at the middle of the base cells on its nets,
# the rest at the middle of those
set placed {}
set unplaced {}
foreach inst $new_cells {
  set x 0
  set y 0
  set neighbour_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match hysteresis* [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr neighbour_pins
    }
  }
  if {$neighbour_pins == 0} {
    lappend unplaced $inst
  } else {
    $inst setLocation [expr {$x / $neighbour_pins}] [expr {$y / $neighbour_pins}]
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
}
set x 0
set y 0
foreach inst $placed {
  lassign [$inst getLocation] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
foreach inst $unplaced {
  $inst setLocation [expr {$x / [llength $placed]}] [expr {$y / [llength $placed]}]
  $inst setPlacementStatus PLACED
}

# Room for them: fill and decap within 2 um and 3 rows of each start place
set fill_masters $::env(FILL_CELLS)
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    dict lappend fill_by_row [[$inst getBBox] yMin] $inst
  }
}
set reach [expr {2 * $dbu}]
set fill_removed 0
foreach inst $new_cells {
  lassign [$inst getLocation] inst_x inst_y
  set row [expr {$row_origin + ($inst_y - $row_origin) / $row_height * $row_height}]
  for {set step -3} {$step <= 3} {incr step} {
    set row_y [expr {$row + $step * $row_height}]
    if {![dict exists $fill_by_row $row_y]} {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_by_row $row_y] {
      set box [$fill getBBox]
      if {[$box xMax] > $inst_x - $reach && [$box xMin] < $inst_x + $reach} {
        odb::dbInst_destroy $fill
        incr fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_by_row $row_y $kept
  }
}
puts "ECO: $fill_removed fill and decap cells taken out"

# Legal places for the new cells alone. Every base cell is locked where it
# was routed, and put back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {![string match hysteresis* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $new_cells] cells added, $removed removed"

# Wires taken up: every net that gained or lost a pin, and the nets of each
# cell that abuts a new one in its row or stands within a site of it. The
# router found no access point on such neighbours' pins (DRT-1231) in the
# evaluator's own routed repair when their wires stayed.
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$master getName] ni $fill_masters} {
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
}
set site [[$first_row getSite] getWidth]
set neighbours {}
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach other [dict get $by_row [$box yMin]] {
    set other_box [$other getBBox]
    if {$other ne $inst && ![string match hysteresis* [$other getName]]
        && [$other_box xMax] >= [$box xMin] - $site && [$other_box xMin] <= [$box xMax] + $site} {
      lappend neighbours $other
    }
  }
}
set neighbours [lsort -unique $neighbours]
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set taken_up 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
puts "ECO: [dict size $touched] nets to route, $taken_up of them taken up,\
  [llength $neighbours] neighbouring cells"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Antennas, as the evaluator's routing stage repairs them
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 2} {incr round} {
  repair_antennas
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}

# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build/final.v -remove_cells $physical

# Parasitics and the evaluator's final reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -scenes slow -path_delay max -through [get_nets {choose_valid choose_second}] \
  -fields {slew cap fanout} -digits 1 > $reports/eco_select_paths.txt
set stage final
source flow/scripts/stage_report.tcl
