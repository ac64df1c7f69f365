source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# GLOBAL ROUTE
# The heat map needs the router's own grid, so the database is routed again
# with the flow's settings. It is read in the GUI's offscreen mode.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
tee -variable routed {global_route -allow_congestion -verbose}
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $routed -> overflow_h overflow_v overflow]} {
  error "congestion: no overflow total in the global route's output"
}

# SPINE AND CHANNEL
# The spine runs between the two slice rows from the strip to the east edge,
# and the vertical channel between the two slice columns over the core's height.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set frame [slice_frame]
dict with frame {}
set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster $slice_master] getWidth]]
set regions [list \
  spine [list $west_x $spine_bottom $core_right $spine_top] \
  channel [list [expr {$west_x + $slice_width}] $core_bottom $east_x $core_top] \
  strip [list [ord::dbu_to_microns [$core xMin]] $core_bottom $west_x $core_top]]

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
    error "congestion: the $direction heat map is empty"
  }
  set design_peak [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]]
  puts $out [format "%s design peak %.1f%%" [string tolower $direction] $design_peak]
  foreach {name box} $regions {
    lassign $box left bottom right top
    set values {}
    foreach cell $cells {
      lassign $cell x y value
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      error "congestion: no router cell lies inside the $name"
    }
    set peak [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set full [llength [lmap value $values {if {$value >= 100.0} {set value} else continue}]]
    if {$peak > 100.0} {
      incr over
    }
    puts $out [format "%s %s x %.2f to %.2f, y %.2f to %.2f um, %d cells, peak %.1f%%, mean %.1f%%, %d cells full" \
      [string tolower $direction] $name $left $right $bottom $top [llength $values] $peak $mean $full]
  }
}
close $out
puts [read [open $::env(STAGE_OUTPUT)]]
if {$overflow > 0 || $over > 0} {
  puts "congestion: overflow $overflow, $over region maps over 100%"
  exit 1
}
exit 0
