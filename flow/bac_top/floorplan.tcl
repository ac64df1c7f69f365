source flow/bac_top/open.tcl

# NETLIST
read_lefs
read_verilog $::env(STAGE_INPUT)
link_design bac_top
read_libraries
read_constraints constraints/bac_top_func.sdc

# OUTLINE
# The slice's own outline sets the die, so a new slice size moves every edge.
set db [ord::get_db]
set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} {
  error "floorplan: no LEF master $slice_master"
}
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set core_width [snap_up [expr {$strip_width + 2 * $slice_width + $channel_width}] $grid_x]
# The spine is a whole number of row pairs no wider than its limit; the
# slice height is itself a whole number of rows.
set spine_rows [expr {int(floor($spine_width / $grid_y + 1e-9))}]
set core_height [snap_up [expr {2 * $slice_height + $spine_rows * $grid_y}] $grid_y]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um (%.2f:1), %d rows" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}] [llength [$block getRows]]]

write_db $::env(STAGE_OUTPUT)
