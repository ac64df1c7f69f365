# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode selects the scan inputs of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_enable]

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

# Every port
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
