source flow/bac_slice/open.tcl

# NETLIST
read_lefs
read_verilog $::env(STAGE_INPUT)
link_design bac_slice
read_libraries
read_constraints flow/bac_slice/constraints.sdc

# OUTLINE
set core_top [expr {$die_height - $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [llength [$block getRows]]]

write_db $::env(STAGE_OUTPUT)
