# rfu_top, functional mode (ps, fF)

# Main clock, north edge
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, south edge
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The two clocks have no phase relation, and every crossing goes through a
# two-flop synchronizer behind a request and acknowledge handshake. Each
# crossing keeps a bound of one clk period from launch to the first
# synchronizer flop, so that the handshake data has settled long before it
# is sampled; a hold check between unrelated clocks means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and the reset
# synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Resets. Both assert asynchronously into their reset synchronizers and are
# released inside the unit, so they have no clock. Each keeps a bound of one
# period of its domain to the synchronizer, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Treelet start and done, north edge: 450 ps
set_input_delay {*}$main -max 450 [get_ports tl_start]
set_input_delay {*}$main -min 0 [get_ports tl_start]
set_output_delay {*}$main -max 450 [get_ports {tl_busy tl_done}]
set_output_delay {*}$main -min 0 [get_ports {tl_busy tl_done}]

# Node input, west edge: 400 ps
set node_in [get_ports {in_valid in_index* in_box* in_parent* in_child0* in_child1* in_area*}]
set_input_delay {*}$main -max 400 $node_in
set_input_delay {*}$main -min 0 $node_in
set_output_delay {*}$main -max 400 [get_ports in_ready]
set_output_delay {*}$main -min 0 [get_ports in_ready]

# Node output, east edge: 520 ps
set_input_delay {*}$main -max 520 [get_ports out_ready]
set_input_delay {*}$main -min 0 [get_ports out_ready]
set node_out [get_ports {out_valid out_index* out_box* out_parent* out_child0* out_child1* out_area*}]
set_output_delay {*}$main -max 520 $node_out
set_output_delay {*}$main -min 0 $node_out

# Register ring, south edge: 40% of ring_clk
set ring_in [get_ports {ring_station* ring_in_*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports, south edge, with the budget of the partitions' ports. Chains 0
# to 14 shift on clk and chain 15 on ring_clk.
set main_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set_input_delay {*}$main -max 550 $main_scan
set_input_delay {*}$main -min 0 $main_scan
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$main -max 600 $main_scan_out
set_output_delay {*}$main -min 0 $main_scan_out
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 6000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# In functional mode a scan output only shows the last flop of its chain,
# and nothing samples it: the tester reads the chains in shift mode alone.
# The budget above stays for the sign-off port check, and the paths to these
# ports are not timed here. The north slices' chains reach the south edge
# 100 um or more away, which cost placement 55 ps on paths that carry no
# data in this mode.
set_false_path -to [get_ports scan_out*]
