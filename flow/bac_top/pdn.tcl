source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The strip, spine and channel get the slice's own lower grid: rails on M1 and
# M2, M5 and M6 straps. M7 straps run over the whole core and land on the
# slices' M6 supply pins, and an M8 and M9 mesh above them takes the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] -pitch [dict get $strap_pitch $layer] \
    -offset [dict get $strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock vias between M6 and M7 and between M8 and M9 break the deck's cut
# spacing, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# SLICES
# Only vias: the core grid's M7 straps cross every M6 supply pin of a slice.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

# CONFIGURATION BANKS
# The banks' supply pins are M4 bars across the macro, so M5 straps are laid
# over each bank and tied down to every bar.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $sram_master \
  -orient [list $sram_orientation] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width [dict get $strap_width M5] \
  -spacing [dict get $strap_spacing M5] -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# FEED POINTS
# The bump map for the drop analysis stands in the sign-off configuration. Every
# point must lie on an M9 strap of its own net, and no spot of the core may be
# farther than half a 40 um lattice diagonal from a feed point of each rail.
set block [ord::get_db_block]
set file [open signoff/bac_top.toml]
set text [read $file]
close $file
set feeds {}
foreach {all net body} [regexp -all -inline {sources\.(\w+) = \[((?:[^\n]|\n[^\]])*)\n\]} $text] {
  foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body] {
    set on_strap 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        set px [ord::microns_to_dbu $x]
        set py [ord::microns_to_dbu $y]
        if {$px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
          set on_strap 1
        }
      }
    }
    if {!$on_strap} {
      error "power grid: feed point $net ($x, $y) is not on a $layer strap of $net"
    }
    dict lappend feeds $net [list $x $y]
  }
}
foreach net {VDD VSS} {
  if {![dict exists $feeds $net]} {
    error "power grid: the sign-off configuration has no feed points for $net"
  }
}
set core [$block getCoreArea]
set reach [expr {40.0 / sqrt(2.0)}]
for {set x [ord::dbu_to_microns [$core xMin]]} {$x <= [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + 5.0}]} {
  for {set y [ord::dbu_to_microns [$core yMin]]} {$y <= [ord::dbu_to_microns [$core yMax]]} {set y [expr {$y + 5.0}]} {
    dict for {net points} $feeds {
      set nearest 1e9
      foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
      }
      if {$nearest > $reach} {
        error [format "power grid: (%.1f, %.1f) is %.1f um from the nearest %s feed point" $x $y $nearest $net]
      }
    }
  }
}
puts "power grid: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points on their M9 straps"

write_db $::env(STAGE_OUTPUT)
