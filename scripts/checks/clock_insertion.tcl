source scripts/checks/common.tcl

set corner $::env(CHECK_CORNER)
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set skew_limit $::env(CHECK_SKEW_LIMIT)

# FLAT DESIGN
read_flat_design $corner
read_sdc [input_file CHECK_SDC]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Arrivals are read without derates, so that the spread is the tree's own.
unset_timing_derate
set_propagated_clock [all_clocks]

# ARRIVALS
# The tool's own latency report comes first. It also brings the timing up to
# date, without which reading arrivals as properties crashes sta.
report_clock_latency -clocks [all_clocks]

# Insertion counts from the clock's edge at the clk port, so it includes the
# port's driving cell as the SDC sets it.
set sinks [clock_sinks]
set latest -1e30
set earliest 1e30
set unclocked {}
set counts [dict create top 0 slice 0 memory 0]
foreach pin $sinks {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    dict incr counts memory
  } elseif {[string match u_slice*/* $name]} {
    dict incr counts slice
  } else {
    dict incr counts top
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin $name
  }
}
verdict sinks/$corner [expr {[llength $sinks] > 0 && [llength $unclocked] == 0}] \
  "[dict get $counts top] top flops, [dict get $counts slice] slice flops, [dict get $counts memory] memory clock pins; no clock at [llength $unclocked] [lrange $unclocked 0 4]"
if {[llength $sinks] == [llength $unclocked]} {
  finish_check
}

# LIMITS
set skew [expr {$latest - $earliest}]
verdict insertion/$corner [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s, limit %s ps" $latest $latest_pin $insertion_limit]
verdict skew/$corner [expr {$skew <= $skew_limit}] \
  [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %s ps" $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]
finish_check
