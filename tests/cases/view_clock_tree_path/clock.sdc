create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
