Runs
====

Placed runs of ``bac_slice`` are timed at SS with the functional SDC, ideal
clocks, scan flops, 5% OCV (10% on the record banks) and 27 ps setup
uncertainty. Hold is read at FF with ideal clocks, before any hold repair.
Runs that reach the clock tree are timed with the built tree, and routed runs
with parasitics extracted from the layout, hold then after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`slice_01_first_outline`
     - ``bac_slice``
     - placement repair
     - +79.8
     - 0
     - -0.3
     - not kept
     - not run
     - 3522 (38.7%)
   * - :doc:`slice_02_narrow_outline`
     - ``bac_slice``
     - placement repair
     - +113.8
     - 0
     - -0.4
     - not kept
     - not run
     - 3497 (46.7%)
   * - :doc:`slice_03_no_slvt_mapping`
     - ``bac_slice``
     - placement repair, floorplan check failed
     - +42.9
     - 0
     - -0.4
     - not kept
     - not run
     - 3516 (46.9%)
   * - :doc:`slice_04_scan_enable_at_speed`
     - ``bac_slice``
     - placement repair
     - +40.6 (-98.3 at global placement)
     - 0 (-3433 at global placement)
     - -0.4
     - not kept
     - not run
     - 3518 (46.9%)
   * - :doc:`slice_05_scan_enable_exception`
     - ``bac_slice``
     - placement repair
     - +42.4
     - 0
     - -0.3
     - 0.098 placement, congestion 1.32
     - not run
     - 3520 (47.0%)
   * - :doc:`slice_06_density`
     - ``bac_slice``
     - placement repair, global route probe
     - +48.5
     - 0
     - -0.3
     - 0.100 placement, congestion 1.29, global route 0
     - not run
     - 3528 (47.1%)
   * - :doc:`slice_07_macro_clock`
     - ``bac_slice``
     - clock tree, five attempts
     - +21.7
     - 0
     - +9.3
     - not run
     - not run
     - 3577 (47.7%)
   * - :doc:`slice_08_outline`
     - ``bac_slice``
     - global route
     - +21.3
     - 0
     - +10.1
     - 0
     - not run
     - 3593 (52.5%)
   * - :doc:`slice_09_first_route`
     - ``bac_slice``
     - GDS, sign-off structure failed
     - +19.7
     - 0
     - +7.6
     - 0
     - 0
     - 3593 (52.5%)
   * - :doc:`slice_10_first_signoff`
     - ``bac_slice``
     - whole sign-off, ir and record failed
     - +6.6
     - 0
     - +9.0
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`slice_11_trim_setup_miss`
     - ``bac_slice``
     - GDS, setup missed
     - -26.2
     - -53.9
     - +9.1
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`slice_12_patches_lost`
     - ``bac_slice``
     - whole sign-off, routing and DRC failed
     - +9.7
     - 0
     - +9.2
     - 0
     - 8145 (patches lost)
     - 3589 (52.5%)
   * - :doc:`slice_13_signoff_pass`
     - ``bac_slice``
     - whole sign-off, PASS
     - +9.7
     - 0
     - +9.2
     - 0
     - 0
     - 3589 (52.5%)
   * - :doc:`slice_14_macro_clock_slew`
     - ``bac_slice``
     - whole sign-off, PASS
     - +8.4
     - 0
     - +7.8
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`slice_15_new_limits`
     - ``bac_slice``
     - whole sign-off on the limits of RTL freeze, PASS
     - +8.4
     - 0
     - +7.8
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`slice_16 <release_1_0>`
     - ``bac_slice``
     - release 1.0: clean checkout to GDS in one ``make signoff``, whole sign-off and release runs, PASS; slice_15 reproduced
     - +8.4
     - 0
     - +7.8
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`slice_17 <release_1_1>`
     - ``bac_slice``
     - release 1.1: clean checkout to GDS in one ``make signoff``, whole sign-off and release runs, PASS; slice_16 reproduced byte for byte
     - +8.4
     - 0
     - +7.8
     - 0
     - 0
     - 3590 (52.5%)
   * - :doc:`top_01_first_placement`
     - ``bac_top``
     - placement repair
     - -66.1
     - -6570.9
     - not read
     - not run
     - not run
     - 36806 (85.1%)
   * - :doc:`top_02_open_east_spine`
     - ``bac_top``
     - placement repair, global route probe
     - -185.2 (-258.5 global route)
     - -5667.6
     - +3.6
     - global route 0
     - not run
     - 36976 (85.5%)
   * - :doc:`top_03_east_pocket`
     - ``bac_top``
     - placement repair, global route probe
     - -37.3 (-56.7 global route)
     - -37.3
     - +0.7
     - global route 0
     - not run
     - 36813 (85.1%)
   * - :doc:`top_04_port_fence`
     - ``bac_top``
     - placement repair, global route probe
     - +0.9 (-64.6 global route)
     - 0
     - +0.4
     - global route 0
     - not run
     - 36961 (85.5%)
   * - :doc:`top_05_setup_margin`
     - ``bac_top``
     - placement repair, global route probe
     - +14.9 (-23.2 global route)
     - 0
     - +0.4
     - global route 0
     - not run
     - 36985 (85.5%)
   * - :doc:`top_06_early_port_entries`
     - ``bac_top``
     - early sign-off on the netlist
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not placed
   * - :doc:`top_07_clock_tree`
     - ``bac_top``
     - clock tree, global route
     - -123.1 (-118.1 global route)
     - -2695.3 (-2437.3 global route)
     - +9.0 (+2.4 global route)
     - global route 0
     - not run
     - 33313 (85%)
   * - :doc:`top_08_first_gds`
     - ``bac_top``
     - GDS, whole sign-off run
     - -18.4 (-23.2 global route)
     - -392.1 (-389.1 global route)
     - -4.1 (+7.0 global route)
     - global route 0
     - 0
     - 33359 (85.0%)
   * - :doc:`top_09_eco`
     - ``bac_top``
     - ECO on the routed database, GDS, whole sign-off run
     - -3.2
     - -5.6
     - -24.9
     - global route 0
     - 0
     - 33362 (85.0%)
   * - :doc:`top_10_closure`
     - ``bac_top``
     - new grid, fixed gates, two ECO rounds, SLVT timing ECO, GDS, whole sign-off run
     - +15.1 (-0.4 global route)
     - 0 (-0.4 global route)
     - +4.7 (+4.4 global route)
     - global route 0
     - 0
     - 33257 (84.8%)
   * - :doc:`top_11 <release_1_0>`
     - ``bac_top``
     - release 1.0: clean checkout to GDS in one ``make signoff``, whole sign-off and release runs, PASS; top_10 reproduced
     - +15.1
     - 0
     - +4.7
     - global route 0
     - 0
     - 33257 (84.8%)
   * - :doc:`top_12_slice_budgets`
     - ``bac_top``
     - slice copies of ``now``, budget views of the slice, 60 um repeaters; two ECO rounds, SLVT ECO, GDS, whole sign-off run (all but ``levels``), flat timing, checks (idle power failed)
     - +15.9 (-10.7 global route, budget views)
     - 0 (-77.0 global route, budget views)
     - +2.0 (+7.9 global route)
     - global route 0
     - 0
     - 33525 (85.5%)
   * - :doc:`top_13 <top_12_slice_budgets>`
     - ``bac_top``
     - configuration banks on a clock branch of their own, no derate on the budget views; stopped in the global-route repair on GRT-0228, twice
     - +9.2 (clock tree)
     - 0 (clock tree)
     - +9.4 (clock tree)
     - not reached
     - not reached
     - not kept
   * - :doc:`top_14 <release_1_1>`
     - ``bac_top``
     - release 1.1: clean checkout to GDS in one ``make signoff``, slice counters held by the timestamp, two ECO rounds, SLVT ECO, whole sign-off and release runs, PASS, flat timing, checks (idle power 11.8%, slice budgets met)
     - +14.8 (+2.2 global route, budget views)
     - 0 (0 global route, budget views)
     - +5.5 (+9.1 global route)
     - global route 0
     - 0
     - 33411 (85.2%)
   * - :doc:`top_14_views`
     - ``bac_top``
     - Liberty views of top_14's final database written again by the ECO's view script, clock tree paths of ``clk`` set from the tree, no new layout
     -
     -
     -
     -
     -
     -
   * - :doc:`eco_01_carry_from_sum`
     - ``bac_top_eco``
     - edit on top_14's final database, repair stopped (trial outside make)
     - -354.9
     - -31232.9
     - +5.4
     - 0
     - 0
     - 144 cells added
   * - :doc:`eco_02_error_counters`
     - ``bac_top_eco``
     - ECO to GDS on the rebuilt frozen top, sign-off
     - +14.8
     - 0
     - +5.4
     - 0
     - 0
     - 33433 (85.2%), 183 cells added
   * - :doc:`eco_03_clean_rebuild`
     - ``bac_top_eco``
     - both levels and the ECO from a clean checkout; stopped at the ECO's sign-off run on a missing prerequisite, then signed off and release runs passed on the same build after the fix; not a release
     - +14.8
     - 0
     - +5.4
     - 0
     - 0
     - 33433 (85.2%), 183 cells added
   * - :doc:`eco_04_repairs`
     - ``bac_top_eco``
     - ECO with the three repairs of release 1.2: edit routed with 0 violations, stopped in the repair round on hold at scan inputs next to the moved clock sinks (RSZ-3009)
     - -12.7
     - -12.7
     - -28.4
     - 0
     - 0
     - 248 cells added, 4,709 nets rerouted
   * - :doc:`eco_05_repairs_closed`
     - ``bac_top_eco``
     - ECO with the three repairs of release 1.2 to GDS, 13 hold cells at the scan inputs next to the moved clock sinks, sign-off of all three levels
     - +11.5
     - 0
     - +5.5
     - 0
     - 0
     - 33440 (85.2%), 261 cells added, 4,915 nets rerouted
   * - :doc:`eco_06 <release_1_2>`
     - ``bac_top_eco``
     - release 1.2: clean checkout to GDS in one ``make signoff``, both levels and the ECO, whole sign-off and release runs, PASS; eco_05 reproduced byte for byte
     - +11.5
     - 0
     - +5.5
     - 0
     - 0
     - 33440 (85.2%), 261 cells added, 4,915 nets rerouted
   * - :doc:`top_09_interim_netlist`
     - ``bac_top``
     - idle-power workload on top_09's clock tree database, no new layout
     -
     -
     -
     -
     -
     -

Area is standard cells, taps and macros, with the utilization of the core in
parentheses. The RTL changed between runs 01 and 04 while it was being
written, from 6,526 to about 8,400 synthesized cells, so those runs compare
floorplans and settings, not the logic.

Top runs use the same timing conditions, with 10% derates on the
configuration banks, and the slice's abstract and timing models written from
its placed database with ideal clocks, so their figures are estimates. The
global-route figures time the same database on the parasitics of a global
route that is not kept. The top's RTL changed before runs 02 and 04.
From run 07 on, the top is built on the routed slice's hand-off views, with
``NUM_CLASSES`` at 4, its clocks propagated through the built tree, and the
global-route figures read on the kept global route after its repair.
