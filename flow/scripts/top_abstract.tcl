# Abstract of a partition for the top: the Liberty model of one corner, and
# at the slow corner the LEF. ABSTRACT_SOURCE is final (routed, extracted,
# clock tree in place) or place (estimates with an ideal clock).

set platform $::env(PLATFORM_DIR)
set level $::env(DESIGN_NAME)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# One corner a session: with several loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(ASAP7_USE_VT) {
  foreach family [list AO_${vt}_${process}_nldm_211120.lib.gz \
                    INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set source $::env(ABSTRACT_SOURCE)
read_db $::env(BUILD_DIR)/$source.odb

# Functional constraints without the input driver, which write_timing_model
# would count into every arc (about 25 ps), and without the mode's case
# analysis, so that the scan arcs stay in the model.
file mkdir $views
set original [open $::env(SDC_FILE)]
set sdc [open $views/$level.views.sdc w]
foreach line [split [read $original] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $sdc $line
  }
}
close $original
close $sdc

# Routed: extracted parasitics and the built tree, whose insertion delay
# the model keeps for the top to balance against. Placed: estimates and
# ideal clocks without source latency.
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_sdc $views/$level.views.sdc
  read_spef $::env(BUILD_DIR)/final.spef
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/$level.views.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set model $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# A level with top crossings leaves them out of the obstruction on their
# layer, which the bloated abstract draws over the whole block. No signal
# pin may lie on that layer in a crossing, and a routed source must have
# kept each crossing free with an obstruction over all of it.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc subtract {rect hole} {
  if {![overlaps $rect $hole]} {
    return [list $rect]
  }
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  set pieces {}
  if {$y0 < $hy0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$y1 > $hy1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $low $hx0 $high]
  }
  if {$x1 > $hx1} {
    lappend pieces [list $hx1 $low $x1 $high]
  }
  return $pieces
}

set crossing flow/$level/crossing.tcl
if {$corner eq "slow" && [file exists $crossing]} {
  source $crossing
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $crossing_layer]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set pin [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        foreach crossing_box $crossing_boxes {
          if {[overlaps $pin $crossing_box]} {
            error "abstract: pin [$bterm getName] lies on $crossing_layer in the crossing $crossing_box"
          }
        }
      }
    }
  }
  if {$source ne "place"} {
    foreach crossing_box $crossing_boxes {
      lassign [lmap value $crossing_box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      set kept 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 \
            && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
          set kept 1
        }
      }
      if {!$kept} {
        error "abstract: $source.odb has no $crossing_layer obstruction over the crossing $crossing_box"
      }
    }

    # Routed signal wires on the layer, patches included
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
      }
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set box [$path_shape cget -shape]
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set wire_box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
          foreach crossing_box $crossing_boxes {
            if {[overlaps $wire_box $crossing_box]} {
              error "abstract: net [$net getName] has a $crossing_layer wire in the crossing $crossing_box"
            }
          }
        }
      }
    }
  }
  set channel [open $views/$level.lef]
  set lef [read $channel]
  close $channel
  set obstructions [string first "\n  OBS\n" $lef]
  set start [string first "\n    LAYER $crossing_layer ;\n" $lef $obstructions]
  if {$obstructions < 0 || $start < 0} {
    error "abstract: no $crossing_layer obstruction to leave the crossings out of"
  }
  incr start
  set end [string first "\n    LAYER " $lef $start]
  set obs_end [string first "\n  END\n" $lef $start]
  if {$end < 0 || $end > $obs_end} {
    set end $obs_end
  }
  set rects {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} \
                              [string range $lef $start $end]] {
    lappend rects [list $x0 $y0 $x1 $y1]
  }
  foreach crossing_box $crossing_boxes {
    set kept {}
    foreach rect $rects {
      lappend kept {*}[subtract $rect $crossing_box]
    }
    set rects $kept
  }
  set parts "    LAYER $crossing_layer ;"
  foreach rect $rects {
    append parts "\n     RECT  [join $rect] ;"
  }
  set lef [string replace $lef $start [expr {$end - 1}] $parts]
  set channel [open $views/$level.lef w]
  puts -nonewline $channel $lef
  close $channel
}

# The placed model takes the clock as ideal inside the partition, but gives
# the clock pin the tree-path latency of its untreed clock net (up to 630 ps
# at the slow corner). A top with ideal clocks would take that latency off
# every output arc, so there the tree paths are dropped. Each view says what
# it rests on.
proc rewrite {file header strip} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set depth 0
  foreach line $lines {
    set opens [regexp {^\s*timing\(\)\s*\{} $line]
    if {!$strip || ($depth == 0 && !$opens)} {
      lappend kept $line
      continue
    }
    if {$depth == 0} {
      set group {}
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
      lappend kept {*}$group
    }
  }
  set channel [open $file w]
  puts $channel $header
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
if {$source eq "final"} {
  set stamp "$level from [file tail $::env(BUILD_DIR)]/final.odb, routed, extracted\
    parasitics, propagated clock; SRAM arcs rest on typical-only views (estimate)"
} else {
  set stamp "$level from [file tail $::env(BUILD_DIR)]/place.odb, placement-stage estimate\
    (ideal clock, placement parasitics)"
}
set strip [expr {$source ne "final"}]
rewrite $model "/* $stamp, $corner corner */" $strip
if {$corner eq "slow"} {
  rewrite $views/$level.lef "# $stamp" 0
}
