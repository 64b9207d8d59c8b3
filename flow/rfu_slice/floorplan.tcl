# rfu_slice outline and macros, drawn as the top-left copy (R0): the evaluator
# is to the east and the middle channel to the south.

# Outline. Synthesis gives 4,678 um2 of standard cells (37,667 cells). A
# placement of that netlist on a core 166.32 um wide held 5,367 um2 (47.9%),
# and the clock tree and the repairs after it took that core to 51.9% at
# global route, while a core 181.44 um wide went from 42.6% placed to 46.1%.
# The core here is 3,304 sites, 178.42 um, which places near 43.5% and ends
# near 47%. With the three SRAMs (2,806 um2) it is 15,030 um2. The SRAMs
# stand upright (below), so the core must be at least as tall as the 84 um
# box-high SRAM: 312 rows, 84.24 um. The die adds 1.08 um on each side, and
# its width is a multiple of the top's 0.432 um grid.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 180.576 86.40} \
  -core_area {1.08 1.08 179.496 85.32}
source flow/common/tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower-left corner at (x, y), then step it by less
# than a track, towards xstep and ystep (+1 or -1), until its turned M4 pins
# sit on an M5 column and an M4 row, so that each pin can be reached by a via.
proc place_on_tracks {inst orient x y xstep ystep} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set columns [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set rows [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]

  $inst setOrient $orient
  $inst setLocation $x $y
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [expr {($pin_x - [lindex $columns 0]) % $column_pitch}]
  set dy [expr {($pin_y - [lindex $rows 0]) % $row_pitch}]
  if {$xstep > 0 && $dx > 0} { set dx [expr {$dx - $column_pitch}] }
  if {$ystep > 0 && $dy > 0} { set dy [expr {$dy - $row_pitch}] }
  $inst setLocation [expr {$x - $dx}] [expr {$y - $dy}]
  $inst setPlacementStatus FIRM
}

# SRAMs upright, MY, with their pins on the east side facing the logic.
# Turned R90, their M4 pins would lie along a horizontal edge, where the
# router finds no access point (DRT-0073). The box-high SRAM fills the west
# edge. The box-low SRAM (north) and the link SRAM (south) stand in a second
# column, with a channel of logic between the columns for the box-high
# pins. The read data crosses to the east edge on M5 and M6, which the
# SRAMs leave free.
set box_high [find_macro fakeram_256x128 *box_high*]
set box_low [find_macro fakeram_256x64 *box_low*]
set link [find_macro fakeram_256x64 *link*]

set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set upper [$core yMax]
set column [[$box_high getMaster] getWidth]
set channel [expr {round(12.0 * $dbu)}]
set second [expr {$left + $column + $channel}]
place_on_tracks $box_high MY $left $bottom 1 1
place_on_tracks $box_low MY $second [expr {$upper - [[$box_low getMaster] getHeight]}] 1 -1
place_on_tracks $link MY $second $bottom 1 1

# Keep-out around each SRAM, the same halo by which the rows are cut
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [list $box_high $box_low $link] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, $left)}] [expr {max([$box yMin] - $halo, $bottom)}] \
    [expr {min([$box xMax] + $halo, $right)}] [expr {min([$box yMax] + $halo, $upper)}]
}
