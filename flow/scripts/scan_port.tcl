# Connect scan_out[chain] to the last flop of its chain. The RTL ties the
# port low, and synthesis or port buffering may have put buffers between the
# tie cell and the port. Those cells are removed back to the tie cell, since
# a buffer left driving a net named after the port gives the written netlist
# a second driver on the port.
proc drive_scan_out {chain net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net

  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old_net
    set old_net $next
  }
}
