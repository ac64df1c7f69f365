# CLOCK
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT BUDGETS
# Scan enable stays free in the flow, so that repair sees capture and shift
# paths in one session. The sign-off modes fix it by case analysis.
set input_late 320
set input_early 0
set output_late 260
set output_early -25
source constraints/bac_slice_ports.sdc

# SCAN ENABLE
# Shift runs at 10 ns, so the enable's fanout to every SE pin is kept out of
# setup at speed. Its hold check stays, so shift paths get hold repair.
set_false_path -setup -from [get_ports scan_enable]
