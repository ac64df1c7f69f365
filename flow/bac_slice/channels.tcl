source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# GLOBAL ROUTE
# The heat map needs the router's own grid, so the database is routed again
# with the flow's settings. It is read in the GUI's offscreen mode.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
tee -variable routed {global_route -allow_congestion -verbose}
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $routed -> overflow_h overflow_v overflow

# PIN CHANNELS
# A channel runs between the facing pin edges of a pair, from the bottom of
# the macro row, less its halo, to the top of the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set channels {}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [[lindex $banks [expr {2 * $pair}] 1] getBBox]
  set east [[lindex $banks [expr {2 * $pair + 1}] 1] getBBox]
  lappend channels [list \
    [ord::dbu_to_microns [$west xMax]] [expr {[ord::dbu_to_microns [$west yMin]] - $macro_halo}] \
    [ord::dbu_to_microns [$east xMin]] [ord::dbu_to_microns [$core yMax]]]
}

# HEAT MAPS
# Each cell of the router's grid gives its usage in percent of the tracks
# left after the adjustment, so over 100 is overflow.
set out [open $::env(STAGE_OUTPUT) w]
puts $out [format "overflow %s horizontal %s vertical %s" $overflow $overflow_h $overflow_v]
set over 0
foreach direction {All Vertical Horizontal} {
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing rebuild
  set csv $::env(STAGE_OUTPUT).[string tolower $direction].csv
  gui::dump_heatmap Routing $csv
  set cells {}
  set file [open $csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $value]
  }
  close $file
  if {[llength $cells] == 0} {
    error "channels: the $direction heat map is empty"
  }
  set design_peak [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
  puts $out [format "%s design peak %.1f%%" [string tolower $direction] $design_peak]
  set index 0
  foreach channel $channels {
    lassign $channel left bottom right top
    set values {}
    foreach cell $cells {
      lassign $cell x y value
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      error "channels: no router cell lies inside channel $index"
    }
    set peak [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set full [llength [lsearch -all -real -exact $values 100.0]]
    if {$peak > 100.0} {
      incr over
    }
    puts $out [format "%s channel %d x %.2f to %.2f um, %d cells, peak %.1f%%, mean %.1f%%, %d cells full" \
      [string tolower $direction] $index $left $right [llength $values] $peak $mean $full]
    incr index
  }
}
close $out
puts [read [open $::env(STAGE_OUTPUT)]]
if {$overflow > 0 || $over > 0} {
  puts "channels: overflow $overflow, $over channel maps over 100%"
  exit 1
}
exit 0
