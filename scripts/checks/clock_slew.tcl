source scripts/checks/common.tcl

set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)

# CLOCK PATH LIMITS
# Each mode's SDC is read as text, with every file that it sources, and
# every set_max_transition in it is parsed. Only -clock_path limits count.
proc sdc_statements {path} {
  if {![file isfile $path]} {
    verdict sdc 0 "$path does not exist"
    finish_check
  }
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set statements [list [list $path ""]]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> sourced]} {
      set statements [concat $statements [sdc_statements $sourced]]
    } elseif {[string match "set_max_transition*" $line]} {
      lappend statements [list $path $line]
    }
  }
  return $statements
}

set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set limits {}
set files {}
foreach statement [sdc_statements $sdc] {
  lassign $statement file line
  if {$line eq ""} {
    lappend files $file
    continue
  }
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    verdict sdc 0 "$file: no limit read from: $line"
    finish_check
  }
  if {[string first "-clock_path" $line] >= 0} {
    lappend limits $value
    puts "clock path limit in $file: $line"
  }
}
# Without a limit the slew is still measured and reported.
set limit ""
if {[llength $limits]} {
  set limit [tcl::mathfunc::min {*}$limits]
}

# SLEW OF THE CLOCK TREE
# Every pin of the clock network is read: buffers, gates, muxes and the
# clock pins of flops and memories.
if {$level eq "bac_top"} {
  read_flat_design $corner
} else {
  set netlist [input_file CHECK_SLICE_NETLIST]
  set spef [input_file CHECK_SLICE_SPEF]
  read_corner_libraries $corner
  read_verilog $netlist
  link_design bac_slice
  read_spef $spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]
report_clock_latency -clocks [all_clocks]
set count 0
set over {}
set worst 0.0
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {![sta::is_clock $pin]} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
# MACRO CLOCK PINS
# Sign-off holds flop clock pins to its slew limit at TT only. The SRAM clock
# pins of both levels are held to the same limit in the flat design, and the
# flops' worst figure is printed beside theirs.
if {[info exists ::env(CHECK_MACRO_SLEW_LIMIT)] && $corner eq "TT"} {
  set macro_limit $::env(CHECK_MACRO_SLEW_LIMIT)
  set kinds {flops 0 macros 0}
  set kind_worst {flops 0.0 macros 0.0}
  set kind_pin {flops none macros none}
  set macro_over {}
  foreach pin [clock_sinks] {
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macros" : "flops"}]
    set slew [get_property $pin slew_max]
    dict incr kinds $kind
    if {$slew > [dict get $kind_worst $kind]} {
      dict set kind_worst $kind $slew
      dict set kind_pin $kind [get_full_name $pin]
    }
    if {$kind eq "macros" && $slew > $macro_limit} {
      lappend macro_over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  verdict macro_clock_slew/$mode/$corner [expr {[dict get $kinds macros] > 0 && [llength $macro_over] == 0}] \
    [format "%d macro clock pins, worst %.1f ps at %s, limit %s ps, %d over: %s; %d flop clock pins, worst %.1f ps at %s" \
      [dict get $kinds macros] [dict get $kind_worst macros] [dict get $kind_pin macros] $macro_limit \
      [llength $macro_over] [lrange $macro_over 0 4] [dict get $kinds flops] [dict get $kind_worst flops] \
      [dict get $kind_pin flops]]
}

if {$count == 0} {
  verdict clock_slew/$mode/$corner 0 "no clock network pins found"
} elseif {$limit eq ""} {
  verdict clock_slew/$mode/$corner 1 \
    [format "%d clock pins, worst %.1f ps at %s, no clock path limit in %s" \
       $count $worst $worst_pin [join [lsort -unique $files] {, }]]
} else {
  verdict clock_slew/$mode/$corner [expr {[llength $over] == 0}] \
    [format "%d clock pins, worst %.1f ps at %s, limit %s ps, %d over: %s" \
       $count $worst $worst_pin $limit [llength $over] [lrange $over 0 4]]
}
finish_check
