# The settings set the flow's own thread count, and the view keeps the count
# given with -threads.
set session_threads [thread_count]
source flow/bac_top/open.tcl
source scripts/clock_tree_paths.tcl
set_thread_count $session_threads

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the chip level. The slices
# are timed by their own view of the same corner.
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_liberty $::env(SLICE_LIB_$corner)
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The clock alone, with the tree propagated so that the top's and the slices'
# insertion delay is in the arcs. There is no driving cell on the clock port,
# which write_timing_model would count into every arc, and no uncertainty,
# derate or port budget, which chip integration applies on its own side.
# Scan enable is left free, so the model also carries the shift arcs.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]

write_timing_model -library_name bac_top_[string tolower $corner] -cell_name bac_top $::env(STAGE_OUTPUT)
# write_timing_model leaves a slice's own tree out of the clock tree path
# figures wherever a slice clk pin is the earliest or latest sink, so they are
# set again from the session's clock latency.
correct_clock_tree_paths $::env(STAGE_OUTPUT) clk
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
