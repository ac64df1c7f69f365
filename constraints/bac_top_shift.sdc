# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held high where it selects the scan inputs: on the SE pins
# of the top's scan flops, and on each slice's scan_enable pin, which drives
# the slice's scan flops alone. The port and the clock gates' SE pins stay
# free, because OpenSTA passes no rising edge through an ICG whose SE is held
# at 1, and every register behind a gate would lose its clock. The
# synthesized netlist has no scan flops yet, so the first list can be empty.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set scan_selects [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
set_case_analysis 1 [concat $scan_selects [get_pins u_slice*/scan_enable]]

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
