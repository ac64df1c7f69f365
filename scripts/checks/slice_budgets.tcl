source scripts/checks/common.tcl

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set corner $::env(CHECK_CORNER)
if {$corner eq "SS"} {
  set side late
} elseif {$corner eq "FF"} {
  set side early
} else {
  verdict inputs 0 "CHECK_CORNER $corner is neither SS nor FF"
  finish_check
}

# BUDGETS
# The slice's SDC of the mode sets the four figures as variables before it
# sources its port constraints.
set budget_sdc [input_file CHECK_BUDGET_SDC]
set channel [open $budget_sdc]
set budgets {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set\s+((?:input|output)_(?:late|early))\s+(\S+)\s*$} $line -> name value]} {
    if {![string is double -strict $value] || [dict exists $budgets $name]} {
      verdict budgets 0 "$budget_sdc: $name is set again or is no number: $line"
      finish_check
    }
    dict set budgets $name $value
  }
}
close $channel
set missing {}
foreach name {input_late input_early output_late output_early} {
  if {![dict exists $budgets $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  verdict budgets 0 "$budget_sdc sets no [join $missing {, }]"
  finish_check
}
puts "budgets: [join [lmap {name value} $budgets {string cat "$name $value ps"}] {, }] from $budget_sdc"

# FLAT DESIGN
# The top's SDC with the trees built, and the doubled derate on the record
# banks, as in flat timing.
set slices [lsort [lmap slice [read_flat_design $corner] {get_full_name $slice}]]
set ::clock_tree_built 1
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The budgets leave the clock uncertainty to each level's own sign-off, so
# it is taken out here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set period [get_property [get_clocks clk] period]

# Brings the timing up to date, without which reading arrivals as
# properties crashes sta.
report_clock_latency -clocks [all_clocks]

# MEAN EDGES
# Each instance's reference is the mean over its own flops of the clock
# arrival midway between early and late, as the sign-off SDC's
# at_mean_arrival takes it for the slice alone. Record bank clock pins are
# left out, as there.
foreach slice $slices {
  dict set edge_times $slice {}
}
foreach pin [clock_sinks] {
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {![dict exists $edge_times $slice] || [get_property [get_cells -of_objects $pin] is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    verdict mean_edge/$slice/$corner 0 "no clock arrival at $name"
    finish_check
  }
  dict lappend edge_times $slice [expr {($early + $late) / 2}]
}
foreach slice $slices {
  set times [dict get $edge_times $slice]
  if {![llength $times]} {
    verdict mean_edge/$slice/$corner 0 "no flop clocked"
    finish_check
  }
  dict set mean_edge $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "mean_edge/%s/%s: %.1f ps over %d flops, %.1f to %.1f ps" $slice $corner [dict get $mean_edge $slice] \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# PORT GROUPS
# An input is measured at the input pins of the cells behind the slice pin,
# so its figure includes the slice's own wire up to them. An output is
# measured at the output pin of the cell inside the slice that drives the
# slice pin, so the required time includes the slice's wire from it to the
# pin. A driver that also loads the slice's own logic would take that
# logic's required time, and fails the group.
set groups {
  request input {req_*}
  control input {rst_n ecc_inject*}
  return output {rsp_*}
}
foreach {group direction patterns} $groups {
  foreach slice $slices {
    set ports [get_pins -quiet [lmap pattern $patterns {string cat $slice / $pattern}]]
    set faults {}
    set figures {}
    foreach port $ports {
      set port_name [get_full_name $port]
      set net [get_nets -quiet $port_name]
      set inner {}
      if {$net ne ""} {
        set inner [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
      }
      set directions [lsort -unique [lmap pin $inner {get_property $pin direction}]]
      if {$directions ne $direction || ($direction eq "output" && [llength $inner] != 1)} {
        lappend faults "$port_name has [llength $inner] cell pins inside"
        continue
      }
      set values {}
      foreach pin $inner {
        foreach transition {rise fall} {
          if {$direction eq "input" && $side eq "late"} {
            set value [get_property $pin arrival_max_$transition]
          } elseif {$direction eq "input"} {
            set value [get_property $pin arrival_min_$transition]
          } elseif {$side eq "late"} {
            set arrival [get_property $pin arrival_max_$transition]
            set slack [get_property $pin slack_max_$transition]
            set value [expr {[timed $arrival] && [timed $slack] ? $arrival + $slack : "INF"}]
          } else {
            set arrival [get_property $pin arrival_min_$transition]
            set slack [get_property $pin slack_min_$transition]
            set value [expr {[timed $arrival] && [timed $slack] ? $arrival - $slack : "INF"}]
          }
          if {[timed $value]} {
            lappend values [list $value [get_full_name $pin]]
          }
        }
      }
      if {![llength $values]} {
        lappend faults "no timed path at $port_name"
        continue
      }

      # Each figure is put as the slice SDC's delay against the mean edge:
      # the latest or earliest arrival, the earliest required time for
      # setup, the latest for hold.
      set edge [dict get $mean_edge $slice]
      set order [expr {"$direction/$side" in {input/late output/early} ? "-decreasing" : "-increasing"}]
      lassign [lindex [lsort -real $order -index 0 $values] 0] time point
      switch $direction/$side {
        input/late - input/early { set use [expr {$time - $edge}] }
        output/late { set use [expr {$period + $edge - $time}] }
        output/early { set use [expr {$edge - $time}] }
      }
      lappend figures [list $use $port_name $point]
    }

    set budget [dict get $budgets ${direction}_$side]
    set name ${direction}_$side/$slice/$group/$corner
    if {![llength $ports]} {
      verdict $name 0 "no pin matches $patterns"
      continue
    }
    if {![llength $figures]} {
      verdict $name 0 "no pin timed: [join [lrange $faults 0 4] {, }]"
      continue
    }

    # Late figures may not exceed their budget, early ones may not fall below it.
    set sign [expr {$side eq "late" ? 1 : -1}]
    set ranked [lsort -real -decreasing -index 0 [lmap figure $figures {linsert $figure 0 [expr {$sign * [lindex $figure 0]}]}]]
    lassign [lindex $ranked 0] worst use port_name point
    set margin [expr {$sign * ($budget - $use)}]
    set over 0
    foreach figure $ranked {
      if {[lindex $figure 0] > $sign * $budget} {
        incr over
      }
    }
    set detail [format "use %.1f ps, budget %s ps, margin %.1f ps; %d of %d pins over; worst %s at %s" \
      $use $budget $margin $over [llength $ports] $port_name $point]
    if {[llength $faults]} {
      append detail "; [llength $faults] pins not measured: [join [lrange $faults 0 4] {, }]"
    }
    verdict $name [expr {$margin >= 0 && ![llength $faults]}] $detail
  }
}
finish_check
