Slice 11: clock trim, setup missed after routing
================================================

This build stood each channel clock buffer on its channel's VDD strap and
added the clock trim of run 10. The trim did its part:

::

    clock trim: macro pins 16.8 to 20.4 ps ahead of the flops as routed
    clock trim: macro pins 22.0 to 25.5 ps ahead with trunk R, hub SL, channels SL

but the routed, extracted slice missed setup at SS:

::

    setup_wns_ss_ps -26.2
    setup_tns_ss_ps -53.9

    Startpoint: deq_bank_c6[2]$_DFF_P_
    Endpoint: deq_read_c7[46]$_DFF_P_
     2   11.2  147.2  120.6  381.3 ^ deq_bank_c6[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    19   23.8  143.0   82.2  464.5 v _10903_/Y (INVx2_ASAP7_75t_L)

The path is the dequeue's bank select in cycle 6, which steers the eight
banks' read data into the ECC check, 17 cells deep. Its flop is an SDFHx1
driving 11 fF with a 147 ps slew. Every flop is an SDFHx1 after scan
replacement, and the repair could not size one up, because the flow's
don't-use list held ``SDF*``. Global routing had read +1.6 ps on this
database, after a repair that stopped at zero, so the 28 ps lost between the
global route and extraction went straight into the slack.

Fixes, in run 12:

* The don't-use list of the flow's repairs holds only ``SDFL*``, so repair can
  size SDFH flops up. Synthesis still keeps every ``SDF*`` out.
* The tree stage and the global-route stage repair setup to a 30 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - WNS / TNS at SS (ps)
     - +6.6 / 0
     - -26.2 / -53.9
   * - WNS at global route, flow estimate (ps)
     - not kept
     - +1.6
   * - Macro pins ahead of the flops, routed (ps)
     - 11.0 to 15.2
     - 22.0 to 25.5
   * - Worst hold, sign-off SDC at FF (ps)
     - +9.0
     - +9.1
   * - SLVT share
     - 0.0%
     - 0.1%

The RTL is unchanged, and the path meets timing once its flop is sized, so
nothing is asked of the RTL. Not run: sign-off on this build.
