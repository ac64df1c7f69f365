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
