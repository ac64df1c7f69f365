Top 05: repair with a setup margin
==================================

Slack read on global-route parasitics came out about 65 ps below the
placement estimate (run 04), mostly on long nets into weak gates in the pool
unit and on the spill outputs. Placement repair now aims 40 ps past zero.

::

    setup_wns_ps 14.9
    setup_tns_ps 0.0
    hold_worst_ps 0.4
    setup_wns_global_route_ps -23.2
    worst_start u_clocking.operational$_DFF_P_/QN
    worst_end spill_credit_ready
    routing_overflow 0
    slvt_pct 14.0

The worst placed path is ``spill_credit_ready``, whose register also feeds the
strip's logic and so stays there, 215 um from its east pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - WNS at SS, placed (ps)
     - +0.9
     - +14.9
   * - WNS on global-route parasitics (ps)
     - -64.6
     - -23.2
   * - Placed cells
     - 31,411
     - 31,618
   * - SLVT share
     - 12.6%
     - 14.0%

Every figure rests on the slice's abstract and timing models written from its
placed database with ideal clocks, and on the typical-only SRAM model, so they
are estimates. Clocks are ideal, and hold has not been repaired.
