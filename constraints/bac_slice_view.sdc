# CLOCK
# The timing views are written from this file alone. It has no driving cell,
# which write_timing_model would count into every arc, and no uncertainty,
# derate or port budget, which the top applies on its own side.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
