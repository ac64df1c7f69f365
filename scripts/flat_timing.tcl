source flow/bac_top/settings.tcl
set mode $::env(FLAT_MODE)
set out [open $::env(FLAT_OUTPUT).part w]

# LIBRARIES
# Both levels' macros are read by Liberty, the slices as their netlist.
define_corners ss ff
foreach corner {ss ff} library {SS FF} {
  foreach flavour $vt_flavours {
    foreach pattern {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * ${flavour}VT_${library}_nldm] $pattern]
    }
  }
  foreach macro [list $sram_master fakeregfile_128x64] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# NETLISTS AND PARASITICS
# Each slice instance takes the slice's own SPEF under its path.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bac_top
set slices [lsort [get_full_name [get_cells -filter "ref_name == $slice_master"]]]
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] instances of $slice_master, not 4"
}
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
report_parasitic_annotation

# CONSTRAINTS
# The top's SDC of the mode, read against the built trees of both levels. The
# slices' record banks have only a typical view and take twice the derate, as
# in the slice's own constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The scan enable is
# therefore held at the flops' SE pins alone in that mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_enable]
  set scan_pins [get_pins -hierarchical */SE -filter "ref_name =~ SDFH*"]
  if {![llength $scan_pins]} {
    error "flat timing: no scan flop SE pin found"
  }
  set_case_analysis 1 $scan_pins
}

proc record {line} {
  global out
  puts $line
  puts $out $line
}

# WHOLE DESIGN
set failures {}
foreach corner {ss ff} {
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      error "flat timing: no $label path at $corner in $mode"
    }
    set slack [sta::time_sta_ui [get_property $path slack]]
    record [format "%s %s %s worst %.1f ps, %s to %s" $mode $corner $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures "$label at $corner"
    }
  }
}
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# BOUNDARY AND MACRO PINS
# The request bus into the slices, the return bus out of them, and the
# inputs and outputs of the configuration and record banks.
set macros [get_cells -hierarchical -filter "ref_name == $sram_master || ref_name == fakeregfile_128x64"]
set groups [list \
  request [list -through [get_pins -of_objects [get_cells $slices] -filter "direction == input && name =~ req_*"]] \
  return [list -through [get_pins -of_objects [get_cells $slices] -filter "direction == output && name =~ rsp_*"]] \
  macro_inputs [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
  macro_outputs [list -from $macros]]
foreach {name arguments} $groups {
  foreach corner {ss ff} {
    foreach {side label} {max setup min hold} {
      set path [lindex [find_timing_paths {*}$arguments -corner $corner -path_delay $side -group_path_count 1] 0]
      if {$path eq ""} {
        error "flat timing: no $label path for $name at $corner in $mode"
      }
      set slack [sta::time_sta_ui [get_property $path slack]]
      record [format "%s %s %s %s worst %.1f ps, %s to %s" $mode $name $corner $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks {*}$arguments -corner ss -path_delay max -format full_clock_expanded -digits 1
  report_checks {*}$arguments -corner ff -path_delay min -format full_clock_expanded -digits 1
}

# CLOCK ARRIVALS
# Every flop and macro clock pin of both levels, midway between early and
# late, so that the derates cancel.
if {$mode eq "func"} {
  set sinks [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] \
    [get_pins -of_objects $macros -filter "is_clock == 1"]]
  set sinks [lsort -unique $sinks]
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin $sinks {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $times clk $corner]} {
        error "flat timing: no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {[dict get $times clk $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    record [format "%s %s clock %d sinks %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $mode $corner \
      [llength $arrivals] $low $high [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
    if {$high > 595} {
      lappend failures "insertion at $corner"
    }
    if {$high - $low > 100} {
      lappend failures "skew at $corner"
    }
  }
}

close $out
file rename -force $::env(FLAT_OUTPUT).part $::env(FLAT_OUTPUT)
if {[llength $failures]} {
  error "flat timing: $mode fails on [join $failures {, }]"
}
puts "flat timing: $mode passes"
