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

# START CELLS
# Repair may add buffers and size the change's own cells. Every other cell
# keeps its master and place, so that no start cell moves.
set places_before [cell_places]
set pins_before [net_pins]
remove_fillers
set own {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend own $inst
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]

# SCAN INPUTS NEXT TO THE MOVED SINKS
# The flops that the edit moved to the ungated tree clock earlier at FF than
# their scan neighbours on the gated trees. Repair buffers no load of an
# untouchable cell (RSZ-3009), so the cells of every path within the hold
# margin become touchable here; they stay locked in place like every start
# cell.
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 5e-12] {
  puts "eco repair: [get_full_name [get_property $path endpoint]] within the hold margin"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    unset_dont_touch [get_cells -of_objects $pin]
  }
}

# HOLD REPAIR
# A small margin, since these parasitics are the ones that sign-off extracts.
# The edit buffers its own high-fanout nets, so repair_design is not run: with
# the start cells untouchable it stops on nets of the frozen top (RSZ-3006).
# Setup is left to the SLVT round, because repair_timing's buffer moves crash
# on a routed database without route guides (signal 11 in
# grt::GlobalRouter::getPinGridPositions).
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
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
