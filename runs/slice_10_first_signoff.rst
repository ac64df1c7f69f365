Slice 10: first whole sign-off run
==================================

This build carried the stitching fix of run 09 and a tree aimed 11 ps short
of the macro lead, as run 09 had measured. A whole
``signoff run signoff/bac_slice.toml`` then failed two checks:

::

    FAIL  ir           1 of 2 items passed, 338 s
            fail drop/VDD: 0.70514 % (at most 0.7), 4.94 mV at macro_clock_channel_3 (83.538, 69.93)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bac_slice: run once with --record, and commit it
    SIGNOFF FAIL bac_slice (not signed off): 26 passed; failed: ir, record

The worst VDD nodes all lie at the top of the four pin channels, around the
channel clock buffers. A BUFx16f there switches 100 fF every cycle and drew
its current along 1.8 um of M1 and M2 rail (0.018 um wide, about 70 ohm a
micron) from the channel's only VDD strap on M5. Run 09 had read 0.698% on
the same spot. The tree now stands each channel buffer on that strap.

The macro lead also came out differently:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Run 09 lead (ps)
     - Run 10 lead (ps)
   * - Placement estimate (tree stage)
     - 22.2 to 27.2
     - 12.2 to 17.3
   * - Extracted, routed
     - 34.3 to 37.5
     - 11.0 to 15.2

The error of the estimate is not a constant. Its wire capacitance was 10.1
against 9.9 fF on the trunk, 17.8 against 13.0 fF on the hub's net and 1.4
against 0.6 fF on each channel net, and a weak trunk (BUFx2 in run 09)
multiplies such errors. The tree now aims the estimate at 25 ps, and a new
stage after fill extracts the routed slice and picks the Vt of trunk, hub and
channel buffers (27 choices, same footprints) that puts the lead nearest
25 ps. On this layout it gave:

::

    clock trim: macro pins 11.0 to 15.2 ps ahead of the flops as routed
    clock trim: macro pins 22.0 to 25.9 ps ahead with trunk L, hub L, channels SL

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - WNS / TNS at SS (ps)
     - +19.7 / 0
     - +6.6 / 0
   * - Worst hold, sign-off (ps)
     - +7.6
     - +9.0
   * - Flops at SS (ps)
     - 243.2 to 266.1
     - 243.1 to 266.7
   * - IR drop, VDD
     - 0.698%
     - 0.705%
   * - Utilization
     - 52.5%
     - 52.5%
   * - Hold buffers, of cell area
     - 2.20%
     - 2.25%

Every other check passed, the top's bench among them (decisions per cycle
2.429, dequeues per cycle 2.378, decision latency 11 to 12 cycles).
