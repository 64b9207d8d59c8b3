# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, with
# SE on scan_en. SI is stitched after global placement. The clock gates'
# test enable moves from its tie cell to the ICG_TEST_ENABLE port.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_enable [[$block findBTerm $::env(ICG_TEST_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  # SDFH has the pins of DFFHQN plus SE and SI, so it cannot take the old
  # instance's place by swapMaster: build it beside and move the nets.
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $test_enable
  incr gates
}
puts "Clock gates on $::env(ICG_TEST_ENABLE): $gates"

# Tie cells left without a load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)x1} $master -> level]} {
    continue
  }
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
