source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)
read_libraries

# EXTRACTED PARASITICS
# Every change here is a swap to the SLVT twin of a cell, which keeps its pin
# shapes and so the routing and the extraction read here. Clock tree cells
# are left as built. The SDC is read after the parasitics, as sign-off reads
# it, because its port budgets count from the register nearest the mean
# arrival at that moment.
read_spef -corner ss $::env(STAGE_SPEF)
read_spef -corner ff $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_constraints flow/bac_top/constraints.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc slack_figures {} {
  return [format "setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
puts "eco vt: before, [slack_figures]"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# Instances of a data path, clock tree cells left out.
proc path_instances {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set drives_clock 0
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {[$other isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      dict set names [$inst getName] $inst
    }
  }
  return [dict values $names]
}

proc slvt_twin {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# SETUP BY VT SWAP
# Each pass takes the worst path to every endpoint within the margin and
# swaps its cells to SLVT. The share stays below the limit with room. The
# margin is below the frozen top's own, so that only paths that the change
# or its reroutes slowed are swapped.
set vt_margin 10
set vt_share_stop 28.0
set swapped {}
for {set pass 0} {$pass < 12} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $vt_margin]
  if {![llength $paths]} break
  set count 0
  foreach path_end $paths {
    foreach inst [path_instances $path_end] {
      set twin [slvt_twin $inst]
      if {$twin eq ""} continue
      if {![dict exists $swapped [$inst getName]]} {
        dict set swapped [$inst getName] [[$inst getMaster] getName]
      }
      $inst swapMaster $twin
      incr count
    }
  }
  set share [slvt_share]
  puts [format "eco vt: pass %d, %d paths, %d cells to SLVT, %s, SLVT %.2f%%" \
    $pass [llength $paths] $count [slack_figures] $share]
  if {!$count || $share > $vt_share_stop} break
}

# HOLD
# A swap that takes a hold path below its old worst, or below zero, is undone.
set hold_floor [expr {min(0.0, $hold_before)}]
for {set pass 0} {$pass < 12} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_floor]
  if {![llength $paths]} break
  set count 0
  foreach path_end $paths {
    foreach inst [path_instances $path_end] {
      if {![dict exists $swapped [$inst getName]]} continue
      $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      incr count
    }
  }
  puts "eco vt: hold pass $pass, $count swaps undone, [slack_figures]"
  if {!$count} break
}

puts "eco vt: after, [dict size $swapped] cells swapped to SLVT, [slack_figures], SLVT [format %.2f [slvt_share]]%"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(STAGE_OUTPUT)
