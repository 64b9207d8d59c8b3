# Flat timing of rfu_top through its partitions, one mode and corner a session
#   sta -exit flow/scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER,
#   FLAT_LEVELS (the top first), FLAT_NETLIST, FLAT_SPEF, FLAT_SDC and FLAT_OUT.
# In FLAT_NETLIST, FLAT_SPEF and FLAT_SDC, NAME stands for a level, CORNER
# for the corner (slow, fast), PROCESS for its process corner (SS, FF) and
# MODE for the mode. An empty FLAT_SPEF is a dry run: no
# parasitics, ideal clocks and no verdict.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set levels $::env(FLAT_LEVELS)
set top [lindex $levels 0]
set dry_run [expr {$::env(FLAT_SPEF) eq ""}]
set out $::env(FLAT_OUT)
file mkdir $out

proc level_file {template level} {
  set process [dict get {slow SS fast FF} $::corner]
  string map [list NAME $level CORNER $::corner PROCESS $process MODE $::mode] $template
}

# Libraries of the corner. The SRAMs have a typical view only.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 198
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${process}_nldm_211120.lib.gz \
                    INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz \
                    SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $libraries/asap7sc7p5t_$family
  }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeram_256x64.lib

# Netlists of every level
foreach level $levels {
  read_verilog [level_file $::env(FLAT_NETLIST) $level]
}
link_design $top

# Partition copies, each with its own netlist behind it. Any other cell
# without a timing view, fill and taps aside, would hide its paths.
set copies {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} {
    if {[llength [get_cells $name/*]] == 0} {
      error "$name ($cell) has no cells: its netlist did not link"
    }
    lappend copies $name $cell
  } elseif {[get_lib_cells -quiet */$cell] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    error "$name ($cell) has neither a netlist nor a timing view"
  }
}
puts "flat: [join [dict keys $copies] {, }] linked in $top"

# Parasitics: the top's own, then each partition's at every copy. The SDC
# reads the clock arrivals for its port budgets, so the parasitics and the
# built tree come first.
if {!$dry_run} {
  read_spef [level_file $::env(FLAT_SPEF) $top]
  foreach {inst level} $copies {
    read_spef -path $inst [level_file $::env(FLAT_SPEF) $level]
  }
  set ::clock_tree_built 1
}

# Constraints of the top. The SRAMs keep the derate that the slices'
# constraints give them, since the top's own constraints never see them.
read_sdc [level_file $::env(FLAT_SDC) $top]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set verdict [expr {$dry_run ? "DRY RUN: no parasitics, ideal clocks" : \
  ($setup >= 0 && $hold >= 0 ? "met" : "missed")}]
set summary [format "%s %s setup %.1f ps (total %.1f) hold %.1f ps (total %.1f) %s" \
  $mode $corner $setup $setup_total $hold $hold_total $verdict]
set file [open $out/summary.txt w]
puts $file $summary
close $file
puts "flat: $summary"
