source flow/bac_top/settings.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
foreach flavour $vt_flavours {
  foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_${corner}_nldm] $pattern]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(STAGE_INPUT)

# CONSTRAINTS
# The clock port gets no driving cell, which write_timing_model would count
# into every arc. The outputs see the load that the slice's own budget assumes.
# The slice's tree is propagated, so that its insertion delay is in the arcs.
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load 12 [all_outputs]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name ${slice_master}_[string tolower $corner] \
  -cell_name $slice_master $::env(STAGE_OUTPUT)
