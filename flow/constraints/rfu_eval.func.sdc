# rfu_eval, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Each port is driven by a flop and captured by a flop on the
# other side with at most one gate level, across a 12 um channel. At the slow
# corner a flop takes about 60 ps from clock to output and a gate about 30 ps,
# and a scan flop needs about 45 ps of setup. We let an output leave by 400 ps
# (flop, gate and up to 100 um of buffered wire to the edge) and an input
# arrive at 550 ps, which leaves the top 525 ps to reach its own flop and
# 550 ps to launch into ours, and leaves the evaluator 375 ps from the pin to
# its capturing flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data inputs come from flops of the top, whose clock to output at the fast
# corner is at least 26.8 ps (SDFHx1 at the least load in the table). We take
# 25 ps as their earliest arrival, so that hold repair does not put a delay
# cell on the port, where it costs every setup path from that pin. The top
# closes hold across the channel against this block's timing view. Control
# and scan inputs keep 0, since a reset or scan chain may come from a port.
set data_in_min 25

# Control and test
set control_in [get_ports {rst rotate_enable launch_allow scan_in*}]
set_input_delay {*}$outside -max 550 $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {launch set_free set_free_id* scan_out*}]
set_output_delay {*}$outside -max 600 $control_out
set_output_delay {*}$outside -min 0 $control_out

# Issue
set issue_in [get_ports {issue_valid issue_set* issue_ctx* issue_index* issue_link*}]
set_input_delay {*}$outside -max 550 $issue_in
set_input_delay {*}$outside -min $data_in_min $issue_in

# Read lanes from the slices
set lane_in [get_ports {lane_valid* lane_tag* lane_box* lane_link* lane_last* slot_arrive*}]
set_input_delay {*}$outside -max 550 $lane_in
set_input_delay {*}$outside -min $data_in_min $lane_in

# Early union for N
set nbox_out [get_ports {north_nbox_* south_nbox_*}]
set_output_delay {*}$outside -max 600 $nbox_out
set_output_delay {*}$outside -min 0 $nbox_out

# Results and the choice a cycle ahead of them
set result_out [get_ports {north_res_* south_res_* north_pick_* south_pick_*}]
set_output_delay {*}$outside -max 600 $result_out
set_output_delay {*}$outside -min 0 $result_out

# Crossing for the top, wires with no flop in this block. The top's paths
# run from a western slice's record flop, through this block, to the output
# stage's flop on the east side. We let them enter by 490 ps and
# leave by 700 ps, which gives this block 180 ps for its 104 um and leaves the
# top 225 ps beyond its east edge.
set through_in [get_ports {through_record_in*}]
set_input_delay {*}$outside -max 490 $through_in
set_input_delay {*}$outside -min 0 $through_in
set through_out [get_ports {through_record_out*}]
set_output_delay {*}$outside -max 300 $through_out
set_output_delay {*}$outside -min 0 $through_out
