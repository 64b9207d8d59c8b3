# Abstract of a placed partition for the top: the Liberty model of one
# corner, and at the slow corner the LEF

set platform $::env(PLATFORM_DIR)
set level $::env(DESIGN_NAME)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
set_thread_count $::env(NUM_CORES)
source $platform/liberty_suppressions.tcl

# One corner a session: with both loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses at the top.
set process [dict get {slow SS fast FF} $corner]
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

# Mark the views as placement estimates
proc prepend {file text} {
  set channel [open $file]
  set body [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel $text
  puts -nonewline $channel $body
  close $channel
}
set stamp "$level from [file tail $::env(BUILD_DIR)]/place.odb, placement-stage estimate\
  (ideal clock, placement parasitics)"
prepend $model "/* $stamp, $corner corner */\n"
if {$corner eq "slow"} {
  prepend $views/$level.lef "# $stamp\n"
}
