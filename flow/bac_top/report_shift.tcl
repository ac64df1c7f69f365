source flow/bac_top/open.tcl
source scripts/checks/common.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set_parasitic_estimates
read_constraints constraints/bac_top_shift.sdc
estimate_parasitics -placement

# SHIFT MODE
# Placement repair reads the func SDC, which holds scan enable constant, so
# its net is not buffered before the global route stage. The setup figure of
# its paths to the clock gates' SE pins is therefore that of the bare net.
report_checks -corner ss -path_delay max -group_path_count 1 -digits 1
report_checks -corner ff -path_delay min -group_path_count 1 -digits 1

# CLOCK REACH
# The register and macro clock pins of the top, the slices' clk pins among
# them, that clk reaches with the edge that they take.
set clock_pins [clock_sinks]
set reached 0
foreach pin $clock_pins {
  if {[clock_reaches clk $pin]} {
    incr reached
  }
}

set out [open $::env(STAGE_OUTPUT) w]
foreach {key value} [list \
  shift_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  shift_hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  shift_clock_pins [llength $clock_pins] \
  shift_clock_pins_reached $reached] {
  puts $out "$key $value"
  puts "figure $key $value"
}
close $out
