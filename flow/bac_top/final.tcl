source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints constraints/bac_top_func.sdc
set_propagated_clock [all_clocks]

# PORT NAMES
# Port buffering can leave an inner net with a port's own name while the port
# sits on another net, and the netlist would then drive the port twice.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "final: inner net [$net getName] renamed [$net getName]_inner"
    $net rename "[$net getName]_inner"
  }
}

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
set base [file rootname $::env(STAGE_OUTPUT)]
write_db $base.odb.part
write_def $base.def
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fillers $tap_master] $base.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef

read_spef -corner ss $base.spef
read_spef -corner ff $base.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
file rename -force $base.odb.part $::env(STAGE_OUTPUT)
