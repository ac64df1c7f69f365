Top 03: a pocket for the HBM registers
======================================

The spine stays under a soft blockage except a pocket 16 um wide at the east
edge. The spill output registers and the credit input registers move into the
pocket on their own, and the buckets stay in the strip.

::

    setup_wns_ps -37.3
    setup_tns_ps -37.3
    worst_start deq_valid[2]
    worst_end u_clocking.pipe_enable$_DFF_P_/D
    worst_levels 13
    setup_wns_global_route_ps -56.7

One endpoint was left. ``u_clocking.pipe_enable`` is loaded from an OR of
next-state terms that includes the lane capture, so the raw ``deq_valid`` and
``rst_n`` inputs reach it through 13 levels inside their 444 ps budgets. This
was reported as an RTL path. The statistics path of run 01 had been changed
in the RTL by then.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS at SS, placed (ps)
     - -185.2
     - -37.3
   * - TNS (ps)
     - -5667.6
     - -37.3
   * - WNS on global-route parasitics (ps)
     - -258.5
     - -56.7
   * - Worst hold at FF, ideal clocks (ps)
     - +3.6
     - +0.7
