Slice 06: density 0.50
======================

This is the current slice placement. It meets the placed timing target with
48.5 ps to spare, against a limit of -44 ps.

::

    setup_wns_ps 48.5
    setup_tns_ps 0.0
    hold_worst_ps -0.3
    worst_start hbm_limit_c7[3]$_DFF_P_
    worst_end enq_record_c8[16]$_DFF_P_
    worst_levels 18
    cells 9413
    utilization_pct 47.1
    slvt_pct 0.0

Three paths limit it, all as the plan expected:

.. list-table::
   :header-rows: 1

   * - Path
     - Start, end
     - Levels
     - Slack (ps)
   * - Decision and new record, cycle 7
     - ``hbm_limit_c7``, ``enq_record_c8``
     - 18
     - +48.5
   * - Bank read and ECC correction, cycle 6
     - ``u_bank7.u_macro``, ``deq_read_c7``
     - 12
     - +51.6
   * - Write record into a bank, cycle 8
     - ``deq_record_c8``, ``u_bank7.u_macro``
     - 8
     - +108.6

The bank read starts with 239.8 ps of clock to output (218 ps with the 10%
derate of the typical-only view). These figures rest on the abstract SRAM
model and are estimates.

A global route on this database, outside the flow, with a 0.25 layer
adjustment on M2 to M6, found no overflow:

::

    Total           771425        197111           25.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 134152 um

Not run: clock tree, hold repair, detailed routing, sign-off timing. The hold
figure is before any repair and with ideal clocks.
