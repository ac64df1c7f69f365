source flow/bac_top/open.tcl
source flow/bac_top_eco/common.tcl
read_db $::env(STAGE_INPUT)
read_libraries
set ::clock_tree_built 1
read_constraints flow/bac_top/constraints.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Repair estimates the nets that it changes from placement, and reads the
# rest from the extraction of the edited layout.
read_spef -corner ss $::env(STAGE_SPEF)
read_spef -corner ff $::env(STAGE_SPEF)
proc slack_figures {} {
  return [format "setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "eco repair: before, [slack_figures]"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set places_before [cell_places]
set pins_before [net_pins]
remove_fillers

# SCAN INPUTS NEXT TO THE MOVED SINKS
# The nine flops that the edit moved to the ungated tree share only the clock
# root with their scan neighbours on the gated trees, so the derates of both
# branches count in full, and the scan paths that start or end at them miss
# hold at both corners. Each such scan input within the 5 ps margin of hold
# repair gets a hold cell of its own, placed at its flop: HB4 where the miss
# is over 5 ps, HB2 otherwise, in up to three rounds. repair_timing -hold
# stops on these nets with RSZ-3009 ("insert_buffer failed ... no loads
# specified"), so it gets the other endpoints only.
set moved_flops {u_return.dec_valid[0]$_SDFF_PP0_ u_return.dec_valid[1]$_SDFF_PP0_
  u_return.dec_valid[2]$_SDFF_PP0_ u_return.dec_valid[3]$_SDFF_PP0_
  u_return.spill_valid[0]$_SDFF_PP0_ u_return.spill_valid[1]$_SDFF_PP0_
  u_return.spill_valid[2]$_SDFF_PP0_ u_return.spill_valid[3]$_SDFF_PP0_
  u_registers.reg_ack$_SDFF_PP0_}
foreach name $moved_flops {
  if {[get_cells -quiet $name] eq ""} {
    error "eco repair: no moved flop $name"
  }
}
set scan_delays 0
foreach round {1 2 3} {
  set added_this_round 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set start_cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set end_cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match */SI $name]} continue
    if {[lsearch -exact $moved_flops $start_cell] < 0 && [lsearch -exact $moved_flops $end_cell] < 0} continue
    set slack [get_property $path slack]
    set cell [expr {$slack < -5 ? "HB4xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    incr scan_delays
    incr added_this_round
    insert_buffer -load_pins [list $pin] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_scan_delay_$scan_delays -net_name eco_scan_delay_net_$scan_delays
    puts "eco repair: $name from $start_cell, hold slack [format %.1f $slack] ps, $cell (round $round)"
  }
  if {!$added_this_round} break
}
puts "eco repair: $scan_delays hold cells at scan inputs, [slack_figures]"

# START CELLS
# Repair may add buffers and size the change's own cells. Every other cell
# keeps its master and place, so that no start cell moves.
set own {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend own $inst
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]

# HOLD REPAIR
# A small margin, since these parasitics are the ones that sign-off extracts.
# The edit buffers its own high-fanout nets, so repair_design is not run: with
# the start cells untouchable it stops on nets of the frozen top (RSZ-3006).
# Setup is left to the SLVT round, because repair_timing's buffer moves crash
# on a routed database without route guides (signal 11 in
# grt::GlobalRouter::getPinGridPositions).
if {[sta::worst_slack_cmd min] < 5e-12} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5
  set_dont_use $hold_cells
}
unset_dont_touch [get_cells *]

set free $own
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && ![is_filler $inst]} {
    lappend free $inst
  }
}
set locked [lock_start_cells $free]
detailed_placement
unlock_start_cells $locked
check_placement -verbose
set moved_cells [moved_start_cells $places_before $free]
if {[llength $moved_cells]} {
  error "eco repair: start cells moved: [join [lrange $moved_cells 0 9]]"
}
puts "eco repair: after, [slack_figures]"
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $electrical]} {
  error "eco repair: slew, capacitance or fanout violations remain"
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

# ROUTING
route_changes $places_before $pins_before
report_design_area
write_db $::env(STAGE_OUTPUT)
