# Faulty copy of a database for the targets check's self-test: every RVT
# cell made SLVT (slvt), or the eastern slices moved 4 um east (channel)

read_db $::env(DATABASE)
set block [ord::get_db_block]

switch $::env(FAULT) {
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL faster]} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
      }
    }
    puts "$swapped cells made SLVT"
  }
  channel {
    set step [expr {4 * [$block getDbUnitsPerMicron]}]
    foreach name {u_slice1 u_slice3} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $step}] $y
    }
    puts "u_slice1 and u_slice3 moved 4 um east"
  }
}

write_db $::env(FAULTY)
