source flow/bac_slice/open.tcl
source flow/bac_slice/stitch.tcl
source flow/bac_slice/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints flow/bac_slice/constraints.sdc
set_parasitic_estimates

# SCAN CHAINS
# A quick initial placement gives the flops a location to stitch by, so the
# chains pull on the final placement only as much as they will in the layout.
global_placement -skip_nesterov_place -density $place_density
stitch_scan_chains

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
check_stage "global placement" 0

write_db $::env(STAGE_OUTPUT)
