# Clock gates whose enable synthesis reduced to a constant 1. The timer
# passes no clock edge through such a gate, so the flow would leave its
# registers untimed and unrepaired, while sign-off times them. The registers
# go back onto the gate's clock and the gate is removed.

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }

  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed
}
puts "Clock gates with a constant enable removed: $removed"
