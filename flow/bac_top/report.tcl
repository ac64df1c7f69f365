source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set_parasitic_estimates

# Setup, hold and the worst path are read in the mode that the placed-timing
# target binds. Shift mode is reported by report_shift.tcl in its own session,
# since OpenSTA keeps the constraints that an earlier SDC set.
proc worst_path_summary {} {
  set path [lindex [find_timing_paths -corner ss -path_delay max -group_path_count 1] 0]
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$levels - 1}]]
}

# FUNCTIONAL MODE
read_constraints constraints/bac_top_func.sdc
read_constraints flow/bac_top/budget.sdc
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1
report_checks -corner ff -path_delay min -group_path_count 1 -digits 1
lassign [worst_path_summary] worst_start worst_end worst_levels

# ENDPOINTS BY INTERFACE
# Failing endpoints are counted by the first name in their path, so that the
# slice boundary and the ports show apart from the top's own logic.
set failing {}
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set kind [expr {[string match u_slice* $start] ? "from a slice" : [string match u_slice* $end] ? "into a slice" : \
    [string match *_DFF* $start] ? "top registers" : "input ports"}]
  dict incr failing $kind
}
dict for {kind count} $failing {
  puts "failing endpoints $kind: $count"
}

set placed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set placed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set placed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# GLOBAL ROUTE ESTIMATE
# Routed only for the overflow and a second, wire-based slack; the database is
# not written back.
tee -quiet -variable routing {global_route -allow_congestion -verbose}
set overflow ""
foreach line [split $routing "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
    set overflow $count
  }
}
if {$overflow eq ""} {
  error "report: no congestion total in the global route's output"
}
estimate_parasitics -global_routing
set routed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

# CELLS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}

set figures [list \
  setup_wns_ps [format %.1f $placed_wns] \
  setup_tns_ps [format %.1f $placed_tns] \
  hold_worst_ps [format %.1f $placed_hold] \
  setup_wns_global_route_ps [format %.1f $routed_wns] \
  worst_start $worst_start \
  worst_end $worst_end \
  worst_levels $worst_levels \
  routing_overflow $overflow \
  cells $cells \
  scan_flops $flops \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
set out [open $::env(STAGE_OUTPUT) w]
foreach {key value} $figures {
  puts $out "$key $value"
  puts "figure $key $value"
}
close $out
