# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}
set sram_master fakeram7_128x64
set slice_master bac_slice
set thread_count 6

# FLOORPLAN
# The die follows from the slice outline: the west strip, two slice columns
# with the vertical channel between them, and two rows around the spine.
# Sizes are snapped up to 0.432 um across (sites and M5 tracks) and to
# 0.54 um upright (two rows, so mirrored slices keep their rail order).
set site asap7sc7p5t
set core_margin 1.08
set strip_width 45.0
set channel_width 12.0
set spine_width 12.0
set grid_x 0.432
set grid_y 0.54

# MACROS
# The configuration banks sit at the north and south ends of the strip against
# the slices' pinless west edges, with their M4 pins facing the strip logic.
set macro_halo 2.0
set slice_orientations {R0 R0 MX MX}
set sram_orientation R0
set sram_gap 4.32
set port_pocket 16.0   ;# open east end of the spine, for the HBM registers

# PINS
# Enqueue pins take the north part of the west edge, decisions the middle and
# dequeue pins the south part. clk and rst_n stand at the spine, beside the
# clock root.
# Register pins sit on the south edge under the strip, and scan pins under the
# strip and the south-west slice as far as the channel, which the slices'
# chains reach.
set pin_layers {M4 M5}
set west_groups {
  enq_* 0.62 1.0
  dec_* 0.38 0.62
  deq_* 0.0 0.38
}
set register_pins {reg_*}
set scan_pins {scan_*}
set east_pins {hbm_* spill_*}

# POWER
set rail_width 0.018
# M7 straps take the slice centres (pitch near 10.8 um), VDD 0.72 um either
# side of VSS. M8 and M9 carry power only, 2 um wide (M8's widest) with the
# 1 um spacing of wide metal.
set strap_width {M5 0.12 M6 0.288 M7 0.544 M8 2.0 M9 2.0}
set strap_spacing {M5 0.072 M6 0.096 M8 1.0 M9 1.0}
set strap_pitch {M5 5.4 M6 5.4 M8 6.0 M9 6.0}
set strap_offset {M5 0.3 M6 0.513 M8 1.0 M9 1.0}
set m7_nominal_pitch 10.8
set m7_vdd_distance 0.72
set sram_strap_pitch 2.4
set sram_strap_offset 1.2
set cut_pitch {M6 0.078 M8 0.114}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
# Chains 0 to 3 hold the top's own flops. Chains 4 to 7 run through the
# slices and are wired in the RTL.
set scan_chains 4
set scan_swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_enable
set scan_band 5.4

# PLACEMENT
# Repair aims 40 ps past zero at placement, because slack read on global-route
# parasitics came out about 65 ps worse than on placement estimates.
set place_density 0.55
set setup_margin 40
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# CLOCK TREE
# A root buffer beside the clk pin feeds the eight gates and the buffer of the
# free branch. The top's own sinks and the slices' flops share one centre at
# 460 ps at SS. The slice adds about 250 ps behind its clk pin, so the four
# slice pins are brought to 210 ps by repeater chains, the near slices with
# more delay. The configuration banks' clock pins lead the flops by 20 ps for
# hold at their inputs.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_drive_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set gate_reach 15.0
set top_latency 460
set slice_pin_latency 210
set slice_pin_spread 10
set bank_lead 20
set slice_repeater BUFx16f_ASAP7_75t_L
set repeater_distance 70.0
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set leaf_tolerance 10.0
set leaf_step 15.0
# Trimming sizes for the last buffer of each chain, a few ps apart.
set trim_buffers {}
foreach size {3 4 5} {
  foreach flavour {L R} {
    lappend trim_buffers BUFx${size}_ASAP7_75t_$flavour
  }
}

# TIMING REPAIR
# Electrical repair works on estimates, so it keeps 20% of the slew limit back.
# It buffers any wire over 60 um, the repeater distance that the slice port
# budgets assume for the buses.
# The platform's HB delay cells are barred with the rest of *xp*, and are let
# back in for hold repair only.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
set slew_margin 20
set max_wire_length 60
set route_setup_margin 10

# ROUTING
# Global routing keeps a quarter of every layer's tracks back for the
# detailed router, as the platform does.
set routing_adjustment 0.25
set antenna_rounds 3
