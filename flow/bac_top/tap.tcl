source flow/bac_top/open.tcl
read_db $::env(STAGE_INPUT)

# WELL TAPS
# Taps every 25 um keep each cell within the kit's 30 um of a tap, and end caps
# close every row, the short ones beside the macro halos too.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

write_db $::env(STAGE_OUTPUT)
