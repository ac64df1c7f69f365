Slice 01: first outline
=======================

The first full synthesis of the slice RTL gave 8,423 cells, of which 946 are
flops and 8 the record banks (3,310 um2, 2,247 um2 of it macros). The plan's
outline of about 110 x 85 um had been sized for 22,000 cells. We placed it at
110.16 x 86.4 um with 9 um pin channels to see where it lands.

::

    setup_wns_ps 79.8
    cell_area_um2 1274.8
    macro_area_um2 2247.2
    core_area_um2 9097.9
    utilization_pct 38.7
    slvt_pct 24.6

At 38.7% placed the outline cannot reach 52% as routed. The macro row fixes
the width (four pairs of 8.36 um banks around 8 um channels take 98.88 um), so
only the height can shrink, and the 1.3:1 limit stops it at about 77 um.

Fix: 100.224 x 77.76 um (1.289:1) with 8 um channels, in run 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Outline (um)
     - 110.16 x 86.4
     - 100.224 x 77.76
   * - Core area (um2)
     - 9098
     - 7495
   * - Utilization placed
     - 38.7%
     - 46.7%
   * - WNS (ps)
     - +79.8
     - +113.8

Not checked here: the pin shapes, which run 03's floorplan check found wrong
in this run too.
