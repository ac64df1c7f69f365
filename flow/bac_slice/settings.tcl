# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set macro_master fakeregfile_128x64
set thread_count 6

# Cells kept out of repair: the platform's own list, clock gates, scan flops
# other than SDFH, and DFFHQx4, which has no scan twin. Scan replacement gives
# every flop an SDFHx1, so repair may size SDFH up where a flop drives a
# heavy load.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# FLOORPLAN
# The slice routes at about 3,590 um2 of cells, taps and macros, so 52% needs
# a core of about 6,900 um2. The outline is the largest on the grid within
# 1.3:1 that gives it, 95.04 x 73.44 um (1.294:1), with a core margin of five
# sites across and two rows upright. Edges are multiples of 0.432 um (sites
# and M5 tracks) across and 2.16 um (rows and M4 tracks) upright, so that
# every copy in the top lands on its grid.
set site asap7sc7p5t
set die_width 95.04
set die_height 73.44
set core_margin_x 0.27
set core_margin_y 0.54
set target_utilization 52
set aspect_limits {1.0 1.3}

# MACROS
# Eight record banks in one row under the north edge, in mirrored pairs whose
# pin edges face each other across a shared channel. Four pairs of 8.36 um
# banks leave 4 x 6.9 um of the 94.5 um core for the channels, which global
# routing showed free of overflow down to 6 um.
set macro_orientations {MY R0}
set pin_channel 6.85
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

# CLOCK TREE
# Flops sit 250 ps behind the clk pin at SS, so that a slice and the top's own
# sinks share one centre. The tree alone gives about 140 ps, and the rest is a
# chain of buffers at the root. Each channel's four macro clock pins take
# 100 fF, which a BUFx8 drives with a 130 ps slew at SS and a BUFx16f with
# 64 ps at TT, over the 60 ps that sign-off allows at flops, so they get a
# BUFx24 of their own. The branch to them leaves the root chain early enough to put
# them 20 to 30 ps ahead of the flops. Its long wires are estimated up to
# 12 ps off at placement, so the lead is trimmed again on the routed slice by
# the Vt of the branch's buffers, which needs no new routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx24_ASAP7_75t_L
set macro_hub_buffer BUFx12_ASAP7_75t_L
# Trunk sizes in both Vt, for steps of a few ps between the chain's taps.
set macro_trunk_buffers {}
foreach size {2 3 4 5 6f 8 10 12} {
  foreach flavour {L R} {
    lappend macro_trunk_buffers BUFx${size}_ASAP7_75t_$flavour
  }
}
set flop_latency 250
set macro_lead {20 30}

# TIMING REPAIR
# The platform's HB delay cells are barred with the rest of *xp*, and are let
# back in for hold repair only.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
# Setup is repaired 30 ps beyond zero on the tree and on global routes, since
# the routed, extracted slice once read 28 ps worse than its global route.
set setup_margin 30

# ROUTING
# Global routing keeps a quarter of every layer's tracks back for the
# detailed router, as the platform does.
set routing_adjustment 0.25
set antenna_rounds 3
