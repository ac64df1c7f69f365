source flow/bac_slice/open.tcl
read_db $::env(STAGE_INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps across the rows and M6 straps
# on top, which are also the slice's supply pins for the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $core_strap_width $layer] -spacing [dict get $core_strap_spacing $layer] \
    -pitch [dict get $core_strap_pitch $layer] -offset [dict get $core_strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RECORD BANKS
# The banks' supply pins are horizontal M4 bars across the whole macro, so
# M5 straps are laid over each macro and tied down to every bar.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 \
  -width [dict get $core_strap_width M5] -spacing [dict get $core_strap_spacing M5] \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

write_db $::env(STAGE_OUTPUT)
