Top 04: fencing the HBM registers
=================================

We tried to pin the HBM side's registers into the pocket with an exclusive
region, to keep them there whatever the placer's timing weights do.

* A ``dbRegion`` with its instances added directly had no effect at all. The
  figures were equal to the digit with 8, 136 and 146 fenced cells, and check
  marks showed 144 region members left in the strip.
* With a ``dbGroup`` under the region, global placement stopped:

::

    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The pocket alone already holds the registers, so the fence was dropped. The RTL
of this run is the committed top RTL, which closed the ``pipe_enable`` path.

::

    setup_wns_ps 0.9
    worst_start u_clocking.operational$_DFF_P_/QN
    worst_end spill_credit_ready
    setup_wns_global_route_ps -64.6

Three repeated runs gave the same figures to the digit, so the flow repeats
exactly at six threads. On global-route parasitics the worst path is the pool
unit's class adder (``u_return.returned_enq_class`` to ``u_pool.class_add_q``,
17 levels) at -64.6 ps, which led to run 05.
