# Abstract of a placed partition for the top: the Liberty model of one
# corner, and at the slow corner the LEF

set platform $::env(PLATFORM_DIR)
set level $::env(DESIGN_NAME)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# One corner a session: with several loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(ASAP7_USE_VT) {
  foreach family [list AO_${vt}_${process}_nldm_211120.lib.gz \
                    INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BUILD_DIR)/place.odb

# Functional constraints without the input driver, which write_timing_model
# would count into every arc (about 25 ps), and without the mode's case
# analysis, so that the scan arcs stay in the model.
file mkdir $views
set source [open $::env(SDC_FILE)]
set sdc [open $views/$level.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views/$level.views.sdc

# Placement estimates, ideal clocks without source latency
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set model $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# The model takes the clock as ideal inside the partition, but gives the
# clock pin the tree-path latency of its untreed clock net (up to 630 ps at
# the slow corner). A top with ideal clocks would take that latency off
# every output arc, so the tree paths are dropped, and the views say what
# they are.
proc rewrite {file header} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set depth 0
  foreach line $lines {
    set opens [regexp {^\s*timing\(\)\s*\{} $line]
    if {$depth == 0 && !$opens} {
      lappend kept $line
      continue
    }
    if {$depth == 0} {
      set group {}
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0 && ![string match *clock_tree_path* [join $group]]} {
      lappend kept {*}$group
    }
  }
  set channel [open $file w]
  puts $channel $header
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
set stamp "$level from [file tail $::env(BUILD_DIR)]/place.odb, placement-stage estimate\
  (ideal clock, placement parasitics)"
rewrite $model "/* $stamp, $corner corner */"
if {$corner eq "slow"} {
  rewrite $views/$level.lef "# $stamp"
}
