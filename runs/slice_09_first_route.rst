Slice 09: first routed slice
============================

The outline of run 08 went through detailed routing, fill and extraction.
Two stages stopped on their first try:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    [ERROR DPL-0050] No fillers found for RVTN.

The router now takes its layers from ``set_routing_layers``, and each Vt gets
fillers of its own implant. The route then closed with no violation in
11 minutes, and no net broke an antenna rule (ASAP7 has none).

::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations, antenna rounds 0
    setup_wns_ss_ps 19.7
    hold_worst_ps 7.6
    utilization_pct 52.5
    hold_buffer_area_pct 2.20

Sign-off's timing, layout, deck and logic groups ran on this layout. All
passed but one:

::

    FAIL  structure    5 of 6 items passed, 17 s
            fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Synthesis drives each tied-off scan output through a BUFx2 from a TIELO.
Stitching moved the port to the chain's end, but removed the old driver only
when it was a tie cell, so the buffer stayed on a net that kept the port's
name, and the netlist had two drivers of ``scan_out[0]``. Stitching now
removes the tie and any buffers behind it.

The extracted clock put the macro pins further ahead than the placement
estimates on which the tree was built:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Flops, mean at SS (ps)
     - Macro pins ahead of the flops (ps)
   * - Placement estimate (tree stage)
     - 262.5
     - 22.2 to 27.2
   * - Global route estimate
     - 271.7
     - 28.8 to 31.4
   * - Extracted, routed
     - 255.3
     - 34.3 to 37.5

The flop segment is within its 250 +/- 30 ps, but the lead is 4 to 8 ps over
its 30 ps. The long wires of the macro branch are slower in the estimate than
in extraction. The tree stage now aims its estimate 11 ps short of the lead,
and run 10 checks the result after extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
   * - WNS / TNS at SS (ps)
     - +19.7 / 0
   * - Worst hold at FF (ps)
     - +7.6
   * - Flops at SS, from the ``clk`` pin (ps)
     - 243.2 to 266.1
   * - Skew at SS / FF, flops and macro pins (ps)
     - 48.3 / 34.2
   * - Utilization
     - 52.5%
   * - Hold buffers, of cell area
     - 2.2%
   * - SLVT share
     - 0.0%
   * - Global route overflow, DRC markers
     - 0, 0

Macro timing in these figures rests on the typical-only SRAM view and is an
estimate. Not run here: the function group, which needs the top's bench.
