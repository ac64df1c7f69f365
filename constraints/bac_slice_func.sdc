# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held low in functional mode, so only capture paths are timed at speed.
set_case_analysis 0 [get_ports scan_enable]

# PORT BUDGETS
set input_late 320
set input_early 0
set output_late 260
set output_early -25
source constraints/bac_slice_ports.sdc
