# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds every scan multiplexer and clock-gate test enable off.
set_case_analysis 0 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The configuration SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Enqueue
set enqueue_in [get_ports {enq_valid[*] enq_queue[*] enq_length[*]}]
set_input_delay {*}$outside -max 356 $enqueue_in
set_input_delay {*}$outside -min 0 $enqueue_in
set_output_delay {*}$outside -max 400 [get_ports {enq_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {enq_ready[*]}]

# Decision
set decision_out [get_ports {dec_valid[*] dec_action[*] dec_queue[*] dec_depth[*] dec_time[*]}]
set_output_delay {*}$outside -max 400 $decision_out
set_output_delay {*}$outside -min 0 $decision_out

# Dequeue
set dequeue_in [get_ports {deq_valid[*] deq_queue[*] deq_length[*] deq_source[*] deq_head_time[*]}]
set_input_delay {*}$outside -max 444 $dequeue_in
set_input_delay {*}$outside -min 0 $dequeue_in
set_output_delay {*}$outside -max 400 [get_ports {deq_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {deq_ready[*]}]

# HBM
set_input_delay {*}$outside -max 489 [get_ports {hbm_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hbm_credit[*]}]
set_output_delay {*}$outside -max 400 [get_ports spill_credit_ready]
set_output_delay {*}$outside -min 0 [get_ports spill_credit_ready]
set spill_out [get_ports {spill_valid[*] spill_queue[*] spill_length[*]}]
set_output_delay {*}$outside -max 489 $spill_out
set_output_delay {*}$outside -min 0 $spill_out

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 444 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 444 $register_out
set_output_delay {*}$outside -min 0 $register_out

# Reset and scan
set other_in [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$outside -max 444 $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
