# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set macro_master fakeregfile_128x64
set thread_count 6

# Cells kept out of synthesis and repair: the platform's own list, scan flops
# and gates, which enter only by replacement, and DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# FLOORPLAN
# The macro row sets the width, since four pairs of 8.36 um banks around 8 um
# channels take 98.88 um of core. The height is the least that keeps the
# outline within 1.3:1. Edges are multiples of 0.432 um (sites and M5 tracks)
# across and 2.16 um (rows and M4 tracks) upright, so that every copy in the
# top lands on its grid.
set site asap7sc7p5t
set die_width 100.224
set die_height 77.76
set core_margin_x 0.54
set core_margin_y 1.08
set target_utilization 52
set aspect_limits {1.0 1.3}

# MACROS
# Eight record banks in one row under the north edge, in mirrored pairs whose
# pin edges face each other across a shared channel.
set macro_orientations {MY R0}
set pin_channel 8.0
set macro_halo 1.0

# PINS
# All signal pins sit on M4 in the lower half of the west edge, bottom to top
# in this order, with clk in the middle of the group.
set pin_layer M4
set pin_pitch 0.192
set pin_start 2.0
set pin_order {
  req_enq_* req_deq_* req_now* req_sweep* rst_n
  clk
  ecc_inject* scan_enable scan_in* scan_out* rsp_ready* rsp_ecc_* rsp_deq_* rsp_enq_*
}

# POWER
set rail_width 0.018
set strap_layers {M5 M6}
set core_strap_width {M5 0.12 M6 0.288}
set core_strap_spacing {M5 0.072 M6 0.096}
set core_strap_pitch {M5 5.4 M6 5.4}
set core_strap_offset {M5 0.3 M6 0.513}
set macro_strap_pitch 2.4
set macro_strap_offset 1.2
set supply_pin_layer M6

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 2
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_enable
set scan_in_ports {scan_in[0] scan_in[1]}
set scan_out_ports {scan_out[0] scan_out[1]}
set scan_band 5.4

# PLACEMENT
set place_density 0.50
set routing_layers {M2 M6}
set clock_routing_layers {M4 M6}
