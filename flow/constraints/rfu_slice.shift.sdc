# rfu_slice, scan shift mode (ps, fF)

# Main clock, 100 MHz for shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# On-chip variation. The SRAM models have a typical view only, so their
# cells get 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets: the functional split at the shift period, so inputs arrive
# at 55% of the cycle, outputs leave by 40% and SRAM read data by 55%.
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
set_input_delay {*}$outside -max 5500 $control_in
set_input_delay {*}$outside -min 0 $control_in
set control_out [get_ports {idle err_dup_valid err_over_valid err_addr* scan_out*}]
set_output_delay {*}$outside -max 6000 $control_out
set_output_delay {*}$outside -min 0 $control_out

# Write lane and commit
set write_in [get_ports {wr_valid wr_kind* wr_addr* wr_ctx* wr_box* wr_link*}]
set_input_delay {*}$outside -max 5500 $write_in
set_input_delay {*}$outside -min $data_in_min $write_in
set write_out [get_ports {wr_room in_room commit_*}]
set_output_delay {*}$outside -max 6000 $write_out
set_output_delay {*}$outside -min 0 $write_out

# Landing increments
set increment_in [get_ports {inc_valid* inc_addr*}]
set_input_delay {*}$outside -max 5500 $increment_in
set_input_delay {*}$outside -min $data_in_min $increment_in

# Offer
set_input_delay {*}$outside -max 5500 [get_ports offer_take]
set_input_delay {*}$outside -min $data_in_min [get_ports offer_take]
set offer_out [get_ports {offer_valid offer_addr* offer_link*}]
set_output_delay {*}$outside -max 6000 $offer_out
set_output_delay {*}$outside -min 0 $offer_out

# Fetch
set fetch_in [get_ports {rd_valid_in rd_addr* rd_box rd_link rd_tag_in*}]
set_input_delay {*}$outside -max 5500 $fetch_in
set_input_delay {*}$outside -min $data_in_min $fetch_in
set fetch_out [get_ports {rd_room rd_valid rd_tag[*]}]
set_output_delay {*}$outside -max 6000 $fetch_out
set_output_delay {*}$outside -min 0 $fetch_out
set read_data [get_ports {rd_data_box* rd_data_link*}]
set_output_delay {*}$outside -max 4500 $read_data
set_output_delay {*}$outside -min 0 $read_data

# Records
set_input_delay {*}$outside -max 5500 [get_ports rec_take]
set_input_delay {*}$outside -min $data_in_min [get_ports rec_take]
set record_out [get_ports {rec_valid rec_next rec_index* rec_box* rec_link*}]
set_output_delay {*}$outside -max 6000 $record_out
set_output_delay {*}$outside -min 0 $record_out
