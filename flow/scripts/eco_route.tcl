# Legal placement and wire take-up for a repair on a routed database

# Masters of every instance, keyed by name
proc instance_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Instances whose layout differs from the one they were routed with. A
# threshold-voltage swap keeps the layout and is not counted.
proc resized_instances {block masters} {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    if {![dict exists $masters $name]} {
      lappend resized $inst
      continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {} before
    if {$before ne $now} {
      lappend resized $inst
    }
  }
  return $resized
}

# Legalizes the given instances while every other placed one stays locked
proc place_only {block moving} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Takes up the signal wires on every pin of the instances, and of every
# instance that abuts one of them in its row or stands within a site of
# it, whose pins the router may otherwise fail to reach (DRT-1231).
proc take_up_wires {block instances} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set near $instances
  foreach inst $instances {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [[$other getMaster] isCore]
          && ![[$other getMaster] isFiller]
          && [$other_box xMax] >= [$box xMin] - $site
          && [$other_box xMin] <= [$box xMax] + $site} {
        lappend near $other
      }
    }
  }
  set nets {}
  foreach inst [lsort -unique $near] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  return [llength [lsort -unique $nets]]
}
