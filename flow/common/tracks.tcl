# Routing tracks of every level: the kit's, with the M4 and M6 tracks moved
# to half a pitch from the origin (24 nm of 48 and 32 nm of 64 in y).
#
# With the kit's offsets (12 and 16 nm) the two layers' grids differ by 4 nm
# modulo their common 16 nm. A slice placed upside down at the top (MX or
# R180) then has either its M4 or its M6 pins off the top's tracks, whatever
# its height, and the top's detailed route cannot reach them (DRT-0255).
# With half-pitch offsets the difference is 8 nm, a flipped copy's pins lie
# on the same grids as an upright copy's, and the top puts every copy's pins
# on its tracks by placing the copy on a 0.192 um grid (design review,
# case 20). Every level uses these tracks, so that the top's grid fits the
# partitions' pins in every orientation.
set rfu_half_pitch_y {M4 0.024 M6 0.032}
rename make_tracks rfu_kit_make_tracks
proc make_tracks {layer args} {
  if {[dict exists $::rfu_half_pitch_y $layer]} {
    set at [lsearch -exact $args -y_offset]
    if {$at < 0} {
      error "tracks: the kit's $layer tracks name no -y_offset"
    }
    lset args [expr {$at + 1}] [dict get $::rfu_half_pitch_y $layer]
  }
  rfu_kit_make_tracks $layer {*}$args
}
try {
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
} finally {
  rename make_tracks {}
  rename rfu_kit_make_tracks make_tracks
}

# Fail on any grid that did not come out as meant.
foreach {layer offset} $rfu_half_pitch_y {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set want [expr {round($offset * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$grid eq "NULL" || [lindex [$grid getGridPatternY 0] 0] != $want} {
    error "tracks: $layer does not start at $offset um"
  }
}
