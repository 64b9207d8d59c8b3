# rfu_top outline and partitions: slices in two rows either side of the
# middle channel, the evaluator in the center column between two vertical
# channels, and a strip along the north and the south edge. The top's own
# cells sit in the channels and strips.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_partition {master name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "expected $name to be a $master"
  }
  return $inst
}
set slice(0) [find_partition rfu_slice u_slice0]
set slice(1) [find_partition rfu_slice u_slice1]
set slice(2) [find_partition rfu_slice u_slice2]
set slice(3) [find_partition rfu_slice u_slice3]
set evaluator [find_partition rfu_eval u_eval]

# Outlines from the abstracts
set slice_width [[$slice(0) getMaster] getWidth]
set slice_height [[$slice(0) getMaster] getHeight]
set eval_width [[$evaluator getMaster] getWidth]
set eval_height [[$evaluator getMaster] getHeight]

# Origins are laid on a grid of 0.432 um in x, which holds whole sites
# (0.054) and M5 tracks (0.048), and of 0.192 um in y, which holds whole M4
# (0.048) and M6 (0.064) tracks. A partition may still step by less than
# one grid to bring its pins onto the tracks, so each origin is laid one
# grid short of CHANNEL from the edge before it, and no channel ends up
# wider than CHANNEL.
set x_grid [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(0.192 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set channel [expr {round($::env(CHANNEL) * $dbu)}]
set edge [expr {round($::env(EDGE_STRIP) * $dbu)}]
proc snap_down {value grid} {
  expr {$value / $grid * $grid}
}

# Columns: slice, channel, evaluator, channel, slice. A slice steps east by
# less than one M5 pitch to bring its north and south pins onto the tracks,
# so the die leaves one grid beyond the eastern slices.
set west_x 0
set eval_x [snap_down [expr {$west_x + $slice_width + $channel - $x_grid}] $x_grid]
set east_x [snap_down [expr {$eval_x + $eval_width + $channel - $x_grid}] $x_grid]
set die_width [expr {$east_x + $slice_width + $x_grid}]

# Rows: south strip, S2 and S3, middle channel, S0 and S1, north strip.
# An evaluator taller than two slices and a channel widens the middle
# channel. The strips lie between the partitions and the die's edge, and
# each holds one half of the write crossbar.
set middle_channel [expr {max($channel, $eval_height - 2 * $slice_height)}]
set south_y [snap_down [expr {$edge - $y_grid}] $y_grid]
set north_y [snap_down [expr {$south_y + $slice_height + $middle_channel - $y_grid}] $y_grid]
set die_height [snap_down [expr {$north_y + $slice_height + $edge}] $row_height]
set eval_y [snap_down [expr {($die_height - $eval_height) / 2}] $y_grid]

# Die and rows. The slices reach the west and east edges, and rows outside
# the channels are cut away with the halos. The core stops one row short of
# the north and south edges, so that the outer rails keep their vias up to
# M7 inside the die.
set width_um [expr {$die_width / double($dbu)}]
set height_um [expr {$die_height / double($dbu)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width_um $height_um] \
  -core_area [list 0 0.27 $width_um [expr {$height_um - 0.27}]]
source flow/common/tracks.tcl

# Step a partition onto the tracks: first its pins on one layer, then by
# whole pitches of that layer to the position that best fits the second.
# Four M4 pitches make the common pitch of M4 and M6 (0.192 um), the
# largest step there is.
proc track_step {inst direction layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set steps {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset [expr {[lindex $tracks 0] % $pitch}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      if {$shape eq "" || [[$shape getTechLayer] getName] ne $name} {
        continue
      }
      set box [$iterm getBBox]
      set center [expr {$direction eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend steps [list $pitch [expr {($offset - $center) % $pitch}]]
      break
    }
  }
  if {[llength $steps] == 0} {
    return {0 0}
  }
  lassign [lindex $steps 0] pitch step
  if {[llength $steps] == 1} {
    return [list $step 0]
  }
  lassign [lindex $steps 1] second_pitch second_step
  set best {}
  for {set move $step} {$move < 4 * $pitch} {incr move $pitch} {
    set miss [expr {($move - $second_step) % $second_pitch}]
    set miss [expr {min($miss, $second_pitch - $miss)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $move $miss]
    }
  }
  return $best
}

# Place a partition with its pins on the top's tracks. Every level has its
# M4 and M6 tracks at half a pitch (flow/common/tracks.tcl), so a copy
# mirrored about the x axis has both layers' pins on track as well; a copy
# whose pins still miss is placed where the nearest fit puts it, and the
# miss is reported (the targets check then fails on it).
proc place_partition {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x $y
  lassign [track_step $inst x {M5}] dx x_miss
  lassign [track_step $inst y {M4 M6}] dy y_miss
  set location [list [expr {($x + $dx) / double($dbu)}] [expr {($y + $dy) / double($dbu)}]]
  if {$x_miss == 0 && $y_miss == 0} {
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
  } else {
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
    puts "[$inst getName] $orient: pins [expr {max($x_miss, $y_miss)}] nm off their tracks"
  }
}

place_partition $slice(0) R0 $west_x $north_y
place_partition $slice(1) MY $east_x $north_y
place_partition $slice(2) MX $west_x $south_y
place_partition $slice(3) R180 $east_x $south_y
place_partition $evaluator R0 $eval_x $eval_y

# Keep-out over each partition and its halo, the same halo by which the
# rows are cut
set core [$block getCoreArea]
set halo [expr {round($::env(PARTITION_HALO) * $dbu)}]
foreach inst [list $slice(0) $slice(1) $slice(2) $slice(3) $evaluator] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Channel widths as placed, for the floorplan report
proc um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set s0 [$slice(0) getBBox]
set s2 [$slice(2) getBBox]
set e [$evaluator getBBox]
set s1 [$slice(1) getBBox]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report "die_um [um $die_width] x [um $die_height]"
puts $report "aspect [format %.2f [expr {$die_width / double($die_height)}]]"
puts $report "slice_um [um $slice_width] x [um $slice_height]"
puts $report "eval_um [um $eval_width] x [um $eval_height]"
puts $report "north_strip_um [um [expr {$die_height - [$s0 yMax]}]]"
puts $report "middle_channel_um [um [expr {[$s0 yMin] - [$s2 yMax]}]]"
puts $report "south_strip_um [um [$s2 yMin]]"
puts $report "west_channel_um [um [expr {[$e xMin] - [$s0 xMax]}]]"
puts $report "east_channel_um [um [expr {[$s1 xMin] - [$e xMax]}]]"
puts $report "eval_north_gap_um [um [expr {$die_height - [$e yMax]}]]"
puts $report "eval_south_gap_um [um [$e yMin]]"
foreach inst [list $slice(0) $slice(1) $slice(2) $slice(3) $evaluator] {
  set box [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]"
}
close $report
