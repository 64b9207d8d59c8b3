# Scan chains by location. The scan flops are taken in a serpentine over
# horizontal bands, so that neighbours in a chain are neighbours on the die,
# and the run is cut into SCAN_CHAINS chains of equal length. Chain i runs
# from scan_in[i] to scan_out[i]. SDFH has QN only, so every flop inverts
# the shifted data.

source flow/scripts/scan_port.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no scan input"
  }
  if {[string match SDFH* $master]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set record [open $build/scan_chains.txt w]
puts $record "# chain length (scan_in\[i\] -> chain -> scan_out\[i\], each flop inverts)"
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
    lappend order $chain [$inst getName]
  }

  drive_scan_out $chain $net
  puts $record "$chain [expr {$last - $first + 1}]"
}
puts $record ""
puts $record "# chain flop, in shift order from scan_in"
foreach {chain name} $order {
  puts $record "$chain $name"
}
close $record
puts "Scan chains: $chains over $count flops"
