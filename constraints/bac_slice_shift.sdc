# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held high in shift mode, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

# PORT BUDGETS
set input_late 4000
set input_early 0
set output_late 4000
set output_early -25
source constraints/bac_slice_ports.sdc
