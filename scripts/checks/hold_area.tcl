source scripts/checks/common.tcl

set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_HOLD_AREA_LIMIT)
set block [read_level_db]

# HOLD BUFFERS
# Hold repair names every buffer that it inserts hold<number>, so the
# buffers are found by name and their area is set against all standard cells.
set total 0.0
set hold 0.0
set count 0
set cells [standard_cells $block]
foreach inst $cells {
  set area [cell_area $inst]
  set total [expr {$total + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
  }
}
if {[llength $cells] == 0} {
  verdict hold_area/$level 0 "no standard cells in $::env(CHECK_DB)"
} else {
  set share [expr {100.0 * $hold / $total}]
  verdict hold_area/$level [expr {$share < $limit}] \
    [format "%d hold buffers, %.1f of %.1f um2 of standard cells, %.2f%%, limit below %s%%" $count $hold $total $share $limit]
}
finish_check
