source scripts/checks/common.tcl

set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_SLVT_LIMIT)
set block [read_level_db]

# SLVT SHARE
# The share counts standard cells, not their area.
set cells [standard_cells $block]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {[llength $cells] == 0} {
  verdict slvt/$level 0 "no standard cells in $::env(CHECK_DB)"
} else {
  set share [expr {100.0 * $slvt / [llength $cells]}]
  verdict slvt/$level [expr {$share <= $limit}] \
    [format "%d of %d standard cells, %.2f%%, limit %s%%" $slvt [llength $cells] $share $limit]
}
finish_check
