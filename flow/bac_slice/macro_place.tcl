source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# RECORD BANKS
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 8} {
  error "macro placement: expected 8 instances of $macro_master, found [llength $banks]"
}

# ROW ALONG THE NORTH EDGE
# Each pair is MY then R0, so both pin edges face the channel between them.
# Macros sit on the 0.048 um M4 and M5 track pitch: the macros' M4 pins lie on
# a 0.144 um pitch from 0.048 um, so the row stays on the M4 tracks. The pairs
# are spread over the core width by whole tracks, and only the macros'
# pinless edges meet between pairs.
set track 0.048
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set master [[lindex $banks 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set pairs [expr {[llength $banks] / 2}]

set first [expr {ceil($core_left / $track)}]
set partner [expr {int(ceil(($macro_width + $pin_channel) / $track))}]
set extent [expr {int(ceil(($partner * $track + $macro_width) / $track))}]
set spare [expr {int(floor($core_right / $track)) - $first - $pairs * $extent}]
if {$spare < 0} {
  error "macro placement: four pairs of [format %.3f [expr {$extent * $track}]] um do not fit the core width"
}
set pitch [expr {$extent + $spare / ($pairs - 1)}]
set row_y [expr {floor(($core_top - $macro_height) / $track) * $track}]

set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {($first + $pair * $pitch + $side * $partner) * $track}]
  place_macro -macro_name [lindex $bank 0] -location [list $x $row_y] \
    -orientation [lindex $macro_orientations $side] -exact
  puts [format "macro placement: %s at (%.3f, %.3f) %s" [lindex $bank 0] $x $row_y [lindex $macro_orientations $side]]
  incr index
}
set channel_width [expr {$partner * $track - $macro_width}]
puts [format "macro placement: channels %.3f um, %.3f um between pairs" \
  $channel_width [expr {($pitch - $partner) * $track - $macro_width}]]

# ROWS, HALOS AND CHANNELS
# Rows are cut under each macro and its halo. The channels keep their rows for
# drivers and hold buffers at the macro pins, but a soft blockage keeps the
# global placer from filling them with logic.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
for {set pair 0} {$pair < $pairs} {incr pair} {
  set channel_left [expr {($first + $pair * $pitch) * $track + $macro_width}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $channel_left] [ord::microns_to_dbu $row_y] \
    [ord::microns_to_dbu [expr {$channel_left + $channel_width}]] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
}

write_db $::env(STAGE_OUTPUT)
