source flow/bac_slice/open.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)
read_sdc constraints/bac_slice_view.sdc

write_timing_model -library_name bac_slice_[string tolower $corner] -cell_name bac_slice $::env(STAGE_OUTPUT)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
