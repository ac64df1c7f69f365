source scripts/checks/common.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set clock clk

# FLAT DESIGN
read_flat_design $corner

# The SDC must read without an error or a warning, such as a name that
# matches nothing in the flat design.
set sdc [input_file CHECK_SDC]
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} read_error]
set messages [sta::redirect_string_end]
puts $messages
if {$read_failed} {
  verdict ${mode}_sdc 0 "$sdc: $read_error"
  finish_check
}
set warnings [regexp -all -line {^Warning} $messages]
verdict ${mode}_sdc [expr {$warnings == 0}] "$sdc read with $warnings warnings"

# CLOCK SINKS
sta::worst_slack_cmd max
set kinds {register macro}
foreach kind $kinds {
  dict set total $kind 0
  dict set reached $kind 0
  dict set missed $kind {}
}
foreach pin [clock_sinks] {
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "register"}]
  dict incr total $kind
  if {[clock_reaches $clock $pin]} {
    dict incr reached $kind
  } else {
    dict lappend missed $kind [get_full_name $pin]
  }
}

foreach kind $kinds name [list ${mode}_clocks ${mode}_macro_clocks] {
  set missing [dict get $missed $kind]
  foreach pin [lrange $missing 0 9] {
    puts "no $clock at $pin"
  }
  set detail [format "%d of %d %s clock pins reached" [dict get $reached $kind] [dict get $total $kind] $kind]
  if {[llength $missing]} {
    append detail ", first without $clock: [lindex $missing 0]"
  }
  verdict $name [expr {[dict get $total $kind] > 0 && ![llength $missing]}] $detail
}
finish_check
