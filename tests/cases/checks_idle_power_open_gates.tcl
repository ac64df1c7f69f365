# CLOCK GATES HELD OPEN
# Every pin of the clock network toggles with the clock in the idle window,
# as it would with parking off. The latency report brings the clock network
# up to date before it is read.
report_clock_latency -clocks [all_clocks]
set pins {}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {[sta::is_clock $pin]} {
    lappend pins $pin
  }
}
set_power_activity -pins $pins -activity 2 -duty 0.5
puts "case: [llength $pins] clock network pins toggle with the clock"
