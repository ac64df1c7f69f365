source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set_parasitic_estimates
read_constraints constraints/bac_top_shift.sdc
estimate_parasitics -placement

# SHIFT MODE
report_checks -corner ss -path_delay max -group_path_count 1 -digits 1
report_checks -corner ff -path_delay min -group_path_count 1 -digits 1
set out [open $::env(STAGE_OUTPUT) w]
foreach {key value} [list \
  shift_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  shift_hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] {
  puts $out "$key $value"
  puts "figure $key $value"
}
close $out
