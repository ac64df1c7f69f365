source flow/bac_top/open.tcl
source flow/bac_top/checks.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SLICES
# Slices 0 and 1 form the north row in R0, slices 2 and 3 the south row in MX,
# so every pin group (the lower half of a slice's west edge in R0) sits next to
# the spine. The east column is flush with the core's east edge, and the strip
# takes what is left on the west. place_macro puts the mirrored copies on track.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "macro placement: expected 4 instances of $slice_master, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# place_macro moves each macro onto the M4 track grid of its pins (0.048 um),
# so a macro against the core's north edge is put a track down from it.
set track 0.048
set east_x [expr {$core_right - $slice_width}]
set west_x [expr {$east_x - $channel_width - $slice_width}]
set north_y [expr {floor(($core_top - $slice_height) / $track) * $track}]
set south_y $core_bottom
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
puts [format "macro placement: strip %.2f um wide, spine %.2f um, channel %.2f um" \
  [expr {$west_x - $core_left}] [expr {$spine_top - $spine_bottom}] $channel_width]

set index 0
foreach slice $slices {
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [expr {$index < 2 ? $north_y : $south_y}]
  set orientation [lindex $slice_orientations $index]
  place_macro -macro_name [lindex $slice 0] -location [list $x $y] -orientation $orientation
  set box [[lindex $slice 1] getBBox]
  puts [format "macro placement: %s at (%.3f, %.3f) %s" [lindex $slice 0] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
  incr index
}

# Every slice signal pin must land on an M4 track of the top (0.012 um offset,
# 0.048 um pitch), mirrored copies too.
set track_dbu [ord::microns_to_dbu $track]
set track_offset [ord::microns_to_dbu 0.012]
foreach slice $slices {
  foreach iterm [[lindex $slice 1] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_offset) % $track_dbu != 0} {
      error "macro placement: [lindex $slice 0]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# CONFIGURATION BANKS
# Banks 0 and 1 stack at the north end of the strip, banks 2 and 3 at the
# south end, each against the slice that it serves. Their pin edges face west,
# into the lane and threshold logic.
set banks [instances_of $sram_master]
if {[llength $banks] != 4} {
  error "macro placement: expected 4 instances of $sram_master, found [llength $banks]"
}
set master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set bank_x [expr {$west_x - $macro_halo - $bank_width}]
set bank_top [expr {floor(($core_top - $bank_height) / $track) * $track}]
set bank_y [list \
  $bank_top \
  [expr {$bank_top - $bank_height - $sram_gap}] \
  [expr {$core_bottom + $bank_height + $sram_gap}] \
  $core_bottom]
set index 0
foreach bank $banks {
  place_macro -macro_name [lindex $bank 0] -location [list $bank_x [lindex $bank_y $index]] \
    -orientation $sram_orientation
  set box [[lindex $bank 1] getBBox]
  puts [format "macro placement: %s at (%.3f, %.3f) %s" [lindex $bank 0] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $sram_orientation]
  incr index
}

# ROWS AND CHANNELS
# Rows stay in the spine and the channel for repeaters. A soft blockage keeps
# the global placer from filling them with logic, since the slice buses need
# their tracks. Only the pocket at the east end of the spine is left open, for
# the HBM side's registers next to their pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box [list \
  [list $west_x $spine_bottom [expr {$core_right - $port_pocket}] $spine_top] \
  [list [expr {$west_x + $slice_width}] $core_bottom $east_x $core_top]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

set failures [macro_failures]
if {[llength $failures]} {
  error "macro placement: [join $failures {; }]"
}

write_db $::env(STAGE_OUTPUT)
