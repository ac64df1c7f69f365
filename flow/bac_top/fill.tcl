source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# FILL
# Plain fillers close every row. Decap cells are left out, since after
# routing they can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)
