# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record banks have only a typical timing view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# The top drives every slice pin from a repeater, and each output sees the first
# 67 um wire segment of the bus (11.6 fF) and the next repeater's input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 12 [all_outputs]

# REQUEST, RETURN AND CONTROL PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_late [all_inputs -no_clocks]
set_input_delay {*}$outside -min $input_early [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_late [all_outputs]
set_output_delay {*}$outside -min $output_early [all_outputs]
