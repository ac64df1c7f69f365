# SLICE BUDGET VIEWS
# The arcs of the slice's budget views are the budgets themselves, which the
# slice's own sign-off already derates, so they take no derate here.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */bac_slice]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */bac_slice]
