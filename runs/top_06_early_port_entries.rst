Top 06: early sign-off run on the netlist
=========================================

The first ``signoff run --early`` on the synthesized netlist failed the SDC
check:

::

    fail output_delay/func: spill_credit_ready: [0, 0.444] ns as written at SS (min at most 0, max at least 0.489)
    fail driver/func: clk: driven by BUFx8_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail load/func: dec_action[0], dec_action[1], dec_action[2] and 267 more: no [[timing.port]] gives load_ff (the SDC has 4)

``spill_credit_ready`` matches the ``spill_*`` entry of the limits before the
catch-all entry, so its budget is 489 ps, not 444 ps. The locked limits give
no driver or load, so the configuration now states the SDC's own: BUFx8 on
``clk``, BUFx2 and 4 fF on every other port.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - sdc
     - 15 of 20 items
     - 20 of 20 items
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL
