source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries
read_constraints constraints/bac_slice_func.sdc
set_parasitic_estimates
estimate_parasitics -placement

# WORST PATHS AT SS
report_checks -corner ss -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew input_pin} -digits 1
report_checks -corner ff -path_delay min -group_path_count 1 -digits 1

# FIGURES
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER}} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}

# The worst path's logic levels are the cells that drive it after the launch.
tee -quiet -variable worst {report_checks -corner ss -path_delay max -group_path_count 1 -format full}
regexp {Startpoint: (\S+)} $worst -> worst_start
regexp {Endpoint: (\S+)} $worst -> worst_end
set levels [expr {[regexp -all -line {^\s+\S+\s+\S+ [v^] \S+ \(\S+\)$} $worst] - 1}]

set figures [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  worst_start $worst_start \
  worst_end $worst_end \
  worst_levels $levels \
  cells $cells \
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
