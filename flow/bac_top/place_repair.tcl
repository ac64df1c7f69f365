source flow/bac_top/open.tcl
source flow/bac_top/stitch.tcl
source flow/bac_top/checks.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints constraints/bac_top_func.sdc
read_constraints flow/bac_top/budget.sdc
set_parasitic_estimates

# SLICE COUNTERS
# They were held in place through global placement, and are legalized now.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_timestamp\.slice_now\\\[} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {2000 400}

# SCAN CHAINS BY FINAL LOCATION
stitch_scan_chains

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets its own buffer beside the pin. The single tie cells that
# synthesis leaves are split up first, so that no tie net crosses the strip.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 1 $tie
}
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# LEGALIZATION AND SETUP REPAIR
# Repair can leave a buffer over a slice, more than the default 100 rows from
# a free site, so legalization may move cells farther.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
check_stage "placement repair"

write_db $::env(STAGE_OUTPUT)
