Slice 05: placement with the enable exception
=============================================

With the enable out of setup at speed, global placement closed with positive
slack, but the placer's own estimate of routing demand stayed high.

::

    [INFO GPL-1005] Routability final weighted congestion: 1.3198
    [INFO GPL-1004] Minimum Feasible Density        0.3900 (cell_area / free_area)
    [INFO GPL-1008]     - For 80% usage of free space: 0.4969

The target density of 0.62 packed the logic into part of the 4,051 um2 below
the macro row.

Fix: target density 0.50, in run 06.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Target density
     - 0.62
     - 0.50
   * - Weighted congestion
     - 1.32
     - 1.29
   * - WNS placed (ps)
     - +42.4
     - +48.5
