# CI checks on the globally placed database: constraints, macros and supplies.
# Any STA-0xxx warning in this log (an SDC name that matches nothing, among
# others) fails the run too; the make rule looks for them.

set design $::env(BUILD_DIR)/global_place.odb
source flow/common/setup.tcl
set block [ord::get_db_block]
set failures {}

# Functional constraints: every endpoint constrained, every input timed
read_sdc $::env(SDC_FILE)
check_setup -verbose > $build/reports/ci_check_setup.txt
set report [open $build/reports/ci_check_setup.txt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  lappend failures "check_setup in functional mode:\n$text"
}

# Shift constraints are read for their names only. With scan_en at 1 the
# ICG cells pass no clock edge in OpenSTA, so their flops show up unclocked.
read_sdc $::env(SHIFT_SDC_FILE)

# Macros: inside the core, on the manufacturing grid, apart, fixed in place
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box]} {
      lappend failures "row [$row getName] runs under $name"
      break
    }
  }
}

# Supplies: every supply pin on its net, and each grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CI PASS: constraints, macros and supplies"
