# Top scan chains by location, one clock a chain: the main-clock flops in
# chains SCAN_CHAINS_CLK and the ring-clock flops in SCAN_CHAINS_RING. As in
# the partitions, flops are taken in a serpentine over horizontal bands and
# cut into chains of equal length, chain i runs from scan_in[i] to
# scan_out[i], and every SDFH inverts the shifted data.

source flow/scripts/scan_port.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# Clock port of a register, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    switch -glob [[$gate getMaster] getName] {
      ICG* { set net [[$gate findITerm CLK] getNet] }
      BUF* { set net [[$gate findITerm A] getNet] }
      default { error "clock of [[$iterm getInst] getName] comes from [$gate getName]" }
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# Scan flops by clock. The reset synchronizers' flops reset asynchronously,
# which no scan flop can, and test_mode bypasses them.
array set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [string match *reset_sync.* [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no scan input"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops($clock) [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# Stitch one run of flops from scan_in[chain] to scan_out[chain]
proc stitch {chain entries} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $entries {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  drive_scan_out $chain $net
}

set record [open $build/scan_chains.txt w]
puts $record "# chain clock length (scan_in\[i\] -> chain -> scan_out\[i\], each flop inverts)"
set order {}
foreach {clock chains} [list clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING)] {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]]
  set total [llength $sorted]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $chains $part]
    set entries [lrange $sorted [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]

    # A chain must not end on the first stage of a synchronizer, so such a
    # flop changes places with the nearest one before it.
    set last [expr {[llength $entries] - 1}]
    set swap $last
    while {$swap > 0 && [string match {*.meta*} [[lindex $entries $swap 2] getName]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set moved [lindex $entries $swap]
      set entries [lreplace $entries $swap $swap [lindex $entries $last]]
      set entries [lreplace $entries $last $last $moved]
    }

    stitch $chain $entries
    puts $record "$chain $clock [llength $entries]"
    foreach entry $entries {
      lappend order $chain [[lindex $entry 2] getName]
    }
  }
}
puts $record ""
puts $record "# chain flop, in shift order from scan_in"
foreach {chain name} $order {
  puts $record "$chain $name"
}
close $record
puts "Scan chains: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk"
