source flow/bac_top/open.tcl
source flow/bac_top/stitch.tcl
source flow/bac_top/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints constraints/bac_top_func.sdc
read_constraints flow/bac_top/budget.sdc
set_parasitic_estimates

# SCAN CHAINS
# A quick initial placement gives the flops a location to stitch by, so that
# the chains pull on the final placement only as much as they will later.
global_placement -skip_nesterov_place -density $place_density
stitch_scan_chains

# SLICE COUNTERS AT THE SPINE
# The placer pulls each slice's copy of now to that slice's pins, which
# spread the ungated clock tree over the die in run top_12 (329 leaf buffers
# to balance it, against 39, and idle power over its limit). The copies are
# held at the strip's end of the spine while the rest is placed, so that their
# increment logic gathers there too, and each drives its own net to its
# slice. Placement repair legalizes them.
set block [ord::get_db_block]
set frame [slice_frame]
set counter_x [ord::microns_to_dbu [expr {[dict get $frame west_x] - $macro_halo - 4.0}]]
set counter_y [ord::microns_to_dbu [expr {([dict get $frame spine_bottom] + [dict get $frame spine_top]) / 2}]]
set counters 0
foreach inst [$block getInsts] {
  if {[regexp {^u_timestamp\.slice_now\\\[} [$inst getName]]} {
    $inst setLocation $counter_x $counter_y
    $inst setPlacementStatus FIRM
    incr counters
  }
}
if {$counters != 64} {
  error "global placement: $counters slice counter flops, not 64"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
check_stage "global placement" 0

write_db $::env(STAGE_OUTPUT)
