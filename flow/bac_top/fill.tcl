source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# FILL
# Plain fillers close every row. Decap cells are left out, since after
# routing they can break spacing to the wires. Each Vt has an implant of its
# own, so each takes its own fillers.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)
