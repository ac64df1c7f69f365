source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# DATABASE, DEF AND NETLIST
# The netlist leaves out fillers and taps, which have no logic.
set base [file rootname $::env(STAGE_OUTPUT)]
write_def $base.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $base.v
write_db $::env(STAGE_OUTPUT)
