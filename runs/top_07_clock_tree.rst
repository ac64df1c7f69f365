Top 07: clock tree on the routed slice's views
==============================================

This is the first run of ``bac_top`` through the clock tree, on the routed
slice's abstract and timing views (slice outline 95.04 x 73.44 um, die
249.26 x 161.46 um) and with ``NUM_CLASSES`` at 4. The bump map was derived
again for the smaller die (84 VDD and 77 VSS feed points).

The tree is built in parts. A root buffer beside the ``clk`` pin drives the
eight gates, which are moved next to it, and the buffer of the free branch.
The tree builder gets the five register nets alone (``-clk_nets``), with the
slice and bank clock pins taken off. Each tree then gets a delay chain after
its gate, the slice pins get repeater chains and the banks a trunk each.

Three attempts failed before this one.

* The stock trees came out with leaves up to 100 ps apart, because the return
  and pipeline registers spread from the strip to the east pocket::

      clock tree: return_clk built, 420 sinks, 306.4 to 409.1 ps, mean 368.6 ps at SS

  A leaf balancing step now delays early leaf nets towards the tree's latest
  leaf. Its first form aimed at the latest leaf of each pass and added
  several buffers a leaf, overshot, and chased its own target upwards::

      clock tree: return_clk leaves balanced with 365 buffers, 506.9 to 533.1 ps at SS

  The target is now fixed at the first pass, and a leaf gets one buffer a pass
  while it is more than half its own step short.

* The far slices' clk pins arrived at 320 ps with no delay added::

      clock tree: u_slice1 clk pin at 319.8 ps with 5 repeaters over 175 um

  The tree builder's repair of long clock wires had already buffered the
  gates' nets to the slice pins, so the repeater chain started at the end of
  that wire and ran the spine twice. The slice pins now come off before the
  tree is built. With BUFx16f repeaters every 70 um the far pins reach 178 ps
  before delay, against 210 ps wanted.

* Every net of the pipeline tree near the banks was later than the flops'
  mean, so no tap gave the banks their lead (503 ps against 439 ps wanted).
  Each bank now has a trunk from its gate's delay chain.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Target
     - Run 07
   * - Top flops (ps)
     - 430 to 490
     - 452.8 to 482.3, mean 467.1
   * - Slice clk pins (ps)
     - 210, within 10
     - 210.9 to 213.7
   * - Bank clock pins (ps)
     - 20 ahead of the mean
     - 433.2 to 449.2
   * - WNS, placement parasitics (ps)
     - -44
     - -123.1
   * - TNS (ps)
     -
     - -2695.3
   * - Worst hold at FF (ps)
     - 0
     - +9.0

Setup misses by far more than the 44 ps that the requirements allow. Launch
and capture sit in different trees, with nothing in common after the root
buffer, so the 5% derates on 460 ps of insertion take about 80 ps from every
path between trees::

    508.2 ^ u_registers.class_limit[41]$_SDFFE_PN1P_/CLK
    426.6 ^ u_pool.class_room_q[50]$_SDFF_PP0_/CLK (early, next edge less 889)
    -91.6   slack (VIOLATED)

Two RTL paths are left below -44 ps after repair, and were reported for the
RTL:

* ``u_registers.class_limit`` to ``u_pool.class_room_q``, 21 levels, -91.6 ps
  (20 endpoints).
* ``rst_n`` to ``u_clocking.pipe_enable``, 19 levels inside the 444 ps input
  budget, -123.1 ps.

A shared delay chain ahead of the unit gates would credit only about 70 ps of
common path, since the return tree alone needs 390 ps, so the trees stay
apart. Placement before the tree read -82.4 ps, with the top's clocks ideal
against the slice's real insertion in its views. All figures rest on the
slice's timing views and on the typical-only SRAM models, so they are
estimates.
