source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints flow/bac_slice/constraints.sdc
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
set base [file rootname $::env(STAGE_OUTPUT)]
write_db $base.odb.part
write_def $base.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $base.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
file rename -force $base.odb.part $::env(STAGE_OUTPUT)
