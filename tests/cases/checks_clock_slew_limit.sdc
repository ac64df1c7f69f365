source constraints/bac_top_func.sdc

# CLOCK SLEW
# Tighter than any tree of this platform drives to a memory clock pin.
set_max_transition -clock_path 20 [get_clocks clk]
