source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# PIN GROUPS
set block [ord::get_db_block]
set placed {}
set ordered {}
foreach pattern $pin_order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0
        && [$bterm getSigType] ni {POWER GROUND}} {
      lappend group $name
      lappend placed $name
    }
  }
  lappend ordered {*}[lsort -dictionary $group]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "pin placement: port [$bterm getName] matches no pattern of the pin order"
  }
}

# WEST EDGE, LOWER HALF
# Pins go on the M4 tracks (0.012 um offset, 0.048 um pitch), bottom to top.
set core [$block getCoreArea]
set track 0.048
set first [expr {[ord::dbu_to_microns [$core yMin]] + $pin_start}]
set first [expr {ceil(($first - 0.012) / $track) * $track + 0.012}]
set last [expr {$first + ([llength $ordered] - 1) * $pin_pitch}]
if {$last > $die_height / 2} {
  error [format "pin placement: %d pins reach %.2f um, above the lower half" [llength $ordered] $last]
}
set y $first
foreach name $ordered {
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
puts [format "pin placement: %d pins on %s from %.3f to %.3f um" [llength $ordered] $pin_layer $first $last]

write_db $::env(STAGE_OUTPUT)
