# Setup repair by sizing on the routed database, for paths that the
# threshold-voltage swaps leave short because every cell on them is SLVT

set design $::env(BUILD_DIR)/vt_swap.odb
source flow/common/setup.tcl
source flow/scripts/eco_route.tcl
set reports $build/reports
file mkdir $reports

# The swaps kept the repaired route's wires, so its extraction stands. A new
# extraction here would drop the router's patches from the wires in memory.
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]
set routed [instance_masters $block]
remove_fillers
global_route -start_incremental

# Sizing and swaps alone, to 10 ps above zero: the swaps' own 5 ps for the
# difference to sign-off's extraction, and 5 ps for the new wires on the
# resized cells' pins. Hold buffers are left as they are, as in the swaps.
set_dont_touch [get_cells -filter "ref_name =~ HB*" *]
unset_case_analysis [get_ports {scan_en test_mode}]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 10 -sequence sizeup,vt_swap -skip_pin_swap \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only the resized cells move, and only their nets and their neighbours'
# are routed again
set resized [resized_instances $block $routed]
puts "Size: [llength $resized] cells resized"
foreach inst $resized {
  puts "Size: [$inst getName] [dict get $routed [$inst getName]] to [[$inst getMaster] getName]"
}

# With no cell resized the swaps' database stands as it is. The slice at
# 6d7f141 resized none, and a route of the listed cells' nets alone still
# stopped on a scan pin that nothing had moved (DRT-1231,
# u_lane.side_link[0][9] SE).
if {[llength $resized] == 0} {
  puts "Size: no cell resized, the swaps' database kept"
  file copy -force $build/vt_swap.odb $build/size.odb
  exit
}
place_only $block $resized

# A level may name cells whose pins the incremental route cannot reach
# unless their wires and their neighbours' are laid again too
set take_up $resized
set listed flow/$::env(LEVEL)/size_take_up.txt
if {[file exists $listed]} {
  set channel [open $listed]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Size: no instance $name"
    }
    lappend take_up $inst
  }
  close $channel
}
puts "Size: wires of [take_up_wires $block $take_up] nets taken up"
global_route -end_incremental -congestion_report_file $reports/size_congestion.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $reports/size_drc.rpt -verbose 1

# Written before any extraction, which would drop the router's patches
write_db $build/size.odb
