source flow/bac_slice/open.tcl
source flow/bac_slice/stitch.tcl
source flow/bac_slice/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints flow/bac_slice/constraints.sdc
set_parasitic_estimates

# SCAN CHAINS BY FINAL LOCATION
stitch_scan_chains

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets its own buffer beside the pin, and the single tie cells that
# synthesis leaves drive the 512 write-mask pins, so they are split up first.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $tie
}
repair_design

# LEGALIZATION AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
global_connect
check_stage "placement repair" 1

write_db $::env(STAGE_OUTPUT)
