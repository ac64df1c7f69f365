source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_spef -corner ss $::env(VIEW_SPEF)
read_spef -corner ff $::env(VIEW_SPEF)

# The mode's SDC is read against the built tree, so the port budgets are
# written with the reference pin that they count from.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(STAGE_OUTPUT)
