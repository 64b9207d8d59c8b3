# rfu_slice, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# On-chip variation. The SRAM models have a typical view only, so their
# cells get 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Each port is driven by a flop and captured by a flop on the
# other side with at most one gate level, across a 12 um channel. At the slow
# corner a flop takes about 60 ps from clock to output and a gate about 30 ps,
# and a scan flop needs about 45 ps of setup. We let an output leave by 400 ps
# (flop, gate and up to 100 um of buffered wire to the edge) and an input
# arrive at 550 ps, which leaves the top 600 - 30 - 45 = 525 ps to reach its
# own flop and 550 ps to launch into ours, and leaves the slice
# 1000 - 550 - 30 - 45 = 375 ps from the pin to its capturing flop or SRAM.
# The read data comes straight from the SRAM outputs: 218 ps clock to output
# plus 10% derate and up to 90 um from the box SRAM pins to the edge, so it
# leaves by 550 ps and the top keeps 420 ps for its lane flop next to the edge.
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
set control_in [get_ports {rst clear emit_enable slice_id* scan_in*}]
set_input_delay {*}$outside -max 550 $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {idle err_dup_valid err_over_valid err_addr* scan_out*}]
set_output_delay {*}$outside -max 600 $control_out
set_output_delay {*}$outside -min 0 $control_out

# Write lane and commit
set write_in [get_ports {wr_valid wr_kind* wr_addr* wr_ctx* wr_box* wr_link*}]
set_input_delay {*}$outside -max 550 $write_in
set_input_delay {*}$outside -min $data_in_min $write_in
set write_out [get_ports {wr_room in_room commit_*}]
set_output_delay {*}$outside -max 600 $write_out
set_output_delay {*}$outside -min 0 $write_out

# Landing increments
set increment_in [get_ports {inc_valid* inc_addr*}]
set_input_delay {*}$outside -max 550 $increment_in
set_input_delay {*}$outside -min $data_in_min $increment_in

# Offer
set_input_delay {*}$outside -max 550 [get_ports offer_take]
set_input_delay {*}$outside -min $data_in_min [get_ports offer_take]
set offer_out [get_ports {offer_valid offer_addr* offer_link*}]
set_output_delay {*}$outside -max 600 $offer_out
set_output_delay {*}$outside -min 0 $offer_out

# Fetch
set fetch_in [get_ports {rd_valid_in rd_addr* rd_box rd_link rd_tag_in*}]
set_input_delay {*}$outside -max 550 $fetch_in
set_input_delay {*}$outside -min $data_in_min $fetch_in
set fetch_out [get_ports {rd_room rd_valid rd_tag[*]}]
set_output_delay {*}$outside -max 600 $fetch_out
set_output_delay {*}$outside -min 0 $fetch_out
set read_data [get_ports {rd_data_box* rd_data_link*}]
set_output_delay {*}$outside -max 450 $read_data
set_output_delay {*}$outside -min 0 $read_data

# Records
set_input_delay {*}$outside -max 550 [get_ports rec_take]
set_input_delay {*}$outside -min $data_in_min [get_ports rec_take]
set record_out [get_ports {rec_valid rec_next rec_index* rec_box* rec_link*}]
set_output_delay {*}$outside -max 600 $record_out
set_output_delay {*}$outside -min 0 $record_out
