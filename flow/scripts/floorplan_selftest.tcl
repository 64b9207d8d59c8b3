# A faulty copy of the placed slice for the floorplan check's self-test:
# the 256x128 SRAM turned to R0 and the clock pin on the west edge.

read_db $::env(BUILD_DIR)/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
  }
}

set clock [$block findBTerm clk]
set bpin [lindex [$clock getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $clock]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED

write_db $::env(BUILD_DIR)/selftest.odb
