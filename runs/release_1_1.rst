Release 1.1: slice_17 and top_14, one make signoff from a clean checkout
========================================================================

This run built both levels from a clean checkout of commit 9d4f1a5 with an
empty build folder, signed both off, timed them flat, wrote the hand-off views
and ran the project's own checks, all from one command. It is the release run
of version 1.1. Its slice half is run slice_17 and its top half run top_14.

What was run
------------

In a new clone of commit 9d4f1a5, with ``build`` a link to a new, empty
folder outside the clone and the locked limits beside the clone from the
start, on 15 cores:

::

    make -j4 signoff SIGNOFF_FLAGS=--record          04:42:11 to 08:03:51 UTC, 2026-12-26, exit status 0
    signoff run --release signoff/bac_slice.toml     started 08:04:04, side by side with the next
    signoff run --release signoff/bac_top.toml       started 08:04:04
    make handoff; make handoff-record                after both release runs
    make doc-tables DOC_RUN=top_14 DOC_COMMIT=9d4f1a5

``make signoff`` took 3 h 22 min. The stages ended at these times (file
dates in the build folder):

::

    slice synthesis 04:42, slice final database 04:55, slice views 04:57
    slice whole sign-off run to 05:02, beside the top's placement
    top synthesis 04:43, placement repair 05:00, clock tree 05:24
    global route 05:37, detailed route and fill 06:15, ECO round 1 06:55, ECO round 2 07:34
    SLVT ECO, final database and GDS 07:41
    top whole sign-off run, flat timing, hand-off views and checks, side by side, to 08:03

For about 25 minutes at the start, a route of the same placement in another
build folder ran beside it and was then stopped; the thread count of every
step is fixed, so this changed only the run's duration.

Changes since release 1.0
-------------------------

The slice is unchanged. Its synthesized netlist, routed and final databases,
final netlist and SS and FF views have the same SHA-256 as in release 1.0
(slice_16), and every figure of its whole sign-off run is the same.

The top was changed for the findings against release 1.0 (review items DR-24
to DR-39 in *Niesen-BAC design review*):

* Slice port budgets (DR-24): each slice takes ``req_now`` from a 16-bit copy
  of the ``now`` counter of its own, which counts on the same tick and resets
  with it, so the bench passed unchanged. The top is laid out against budget
  views of the slice, whose port arcs are the budgets counted from the mean
  edge of the slice's flops (*Niesen-BAC plan*, section Slice port budgets),
  and wires over 60 um are buffered. ``make check-slice-budgets`` is part of
  ``make checks``.
* The copies of ``now`` are held at the strip's end of the spine through
  global placement (DR-39), so the ungated clock tree stays in the strip.
* ``spill_credit_ready`` is constrained at 400 ps, its own budget in the
  locked limits (DR-35).
* The ECO reroutes a net only when its pins changed or one of its cells is
  new, moved or of another footprint (DR-36).
* ``make check-clock-slew`` holds the 68 SRAM clock pins of the flat design
  to 60 ps at TT (DR-38).
* The bench kills two more mutants (DR-26 with ``test=spill``, DR-31 with
  ``test=hammer``); the reset test checks that nothing in flight before a
  reset emerges after it.

Results
-------

From ``make signoff``:

::

    SIGNOFF PASS bac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks passed

Before and after, release 1.0 (slice_16, top_11) against release 1.1
(slice_17, top_14). Sign-off figures are from the whole sign-off runs, the
rest from ``make checks`` and flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - slice_16
     - slice_17
     - top_11
     - top_14
   * - Setup at SS (ps)
     - 0
     - +8.4
     - +8.4
     - +15.1
     - +14.8
   * - Hold (ps)
     - 0
     - +7.8
     - +7.8
     - +4.7
     - +5.5
   * - Static IR, VSS / VDD
     - 0.5%, 2.5%
     - 0.378% / 0.348%
     - 0.378% / 0.348%
     - 1.71% / 1.55%
     - 1.71% / 1.55%
   * - Power (mW)
     -
     - 60.2
     - 60.2
     - 268.4
     - 268.4
   * - Die (um²)
     - 7,050, 40,200
     - 6,979.7
     - 6,979.7
     - 40,112
     - 40,112
   * - Cells synthesized
     - 17,000, 32,000
     - 8,342
     - 8,342
     - 23,724
     - 24,333
   * - Standard cell area (um²)
     -
     - 1,298.2
     - 1,298.2
     - 3,820.4
     - 3,974.0
   * - Wire length (um)
     -
     -
     -
     - 284,329
     - 273,478
   * - Timed endpoints
     -
     - 5,190
     - 5,190
     - 15,432
     - 15,688
   * - Hold buffers, share of cell area
     - below 10%
     - 2.22%
     - 2.22%
     - 2.46%
     - 2.49%
   * - SLVT share of cells
     - 32%
     - 0.24%
     - 0.24%
     - 15.36%
     - 15.87%
   * - Mutants, all / control
     - 26 of 30, 14 of 20
     - 28, 19
     - 29, 19
     - 26, 17
     - 26, 18

Over both levels (flat):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - top_11
     - top_14
   * - ``func`` setup at SS, hold at FF (ps)
     - 0
     - +8.4, +4.7
     - +8.4, +5.5
   * - ``shift`` hold at FF (ps)
     - 0
     - +4.7
     - +5.5
   * - Request bus setup at SS, return bus hold at FF (ps)
     - 0
     - +174.6, +11.4
     - +360.6, +41.6
   * - Skew at SS, FF, TT (ps)
     - 100
     - 68.0, 64.1, 61.4
     - 78.7, 56.7, 64.9
   * - Insertion at SS (ps)
     - 595
     - 506.8
     - 513.8
   * - Slice ``clk`` pins at SS (ps)
     - within 10 of each other (plan)
     - 217.2 to 225.9
     - 215.4 to 231.1, a miss
   * - SRAM clock pin slew at TT (ps)
     - 60
     - not checked
     - 55.0
   * - Idle power, share of full load
     - 15%
     - 11.8%
     - 11.8%
   * - Slice input budget, worst use at SS (ps)
     - 320
     - 480.8
     - 295.7
   * - Slice output budget, worst use at SS (ps)
     - 260
     - 271.1
     - 248.8
   * - Slice outputs, hold asked past the mean edge at FF (ps)
     - 25
     - 63.4
     - none (13.0 before it at most)

``make check-slice-budgets`` passed every group of all four instances: the
request bus at 295.7 ps at most (``u_slice3``, 24.3 ps inside its 320 ps),
the control pins at 279.6 ps, the return bus at 248.8 ps (``u_slice1``,
11.2 ps inside its 260 ps), every input at FF 20.5 ps or more after the mean
edge, and every return output at FF free 13.0 ps or more before it. The
table per instance is in the slice port budgets note of the hand-off, written
by ``make doc-tables`` from this run.

``make checks`` also passed the ungated tree's idle share: the idle power
check gave 3.850 of 32.667 mW of standard cells (11.8%), with the free tree
at 143 cells and 1.13 mW idle, against 157 cells and 1.15 mW in top_11 and
492 cells and 2.47 mW in top_12. The tree stage balanced the free leaves
with 21 buffers (39 in top_11, 329 in top_12). The scan shift ran through all
8 chains of 7,235 flops, and every control output was known after reset.

Flow
----

::

    placement repair   setup +40.2 ps (budget views, ideal clocks)
    clock tree         setup +3.4 ps, hold +9.2 ps, 97 hold buffers
    global route       setup +2.2 ps, hold +9.1 ps, overflow 0
    detailed route     0 violations
    ECO round 1        before -20.0 ps, after repair +10.1 ps; 200 nets and 2,356 neighbours rerouted, 40 min
    ECO round 2        before -43.9 ps, after repair +0.5 ps; 55 nets and 772 neighbours rerouted, 39 min
    SLVT ECO           -17.3 ps to +15.0 ps, 217 cells to SLVT (15.87% of cells)
    final report       setup +16.0 ps, hold +5.5 ps (real views)

The ECO's figures are on the budget views. The first round's +10.1 ps came
back at -43.9 ps after extraction, the second's +0.5 ps at -17.3 ps; the
gap between the ECO's own estimate and the extraction remains (DR-36). The
SLVT stage swaps only Vt twins, keeps every wire, and closed timing.

Then, at the same checkout, 08:04:04 to 08:22:06:

::

    SIGNOFF PASS bac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the locked limits (lock: pass) and every recorded
figure with ``runs/signoff.csv`` as ``--record`` had written it in this run
(record: 23 of 23 figures on the slice, 23 of 23 on the top on the top).
The slice's figures in that file are release 1.0's, unchanged; seven of the
top's changed (cell area, hold slack, power, setup slack, synthesized cells,
timed endpoints, wire length). ``make handoff`` then wrote the views with
their SHA-256 (``runs/handoff_manifest.tsv``, by ``make handoff-record``).

Misses and what was not run
---------------------------

* The four slice ``clk`` pins arrive 15.7 ps apart at SS (``u_slice2``
  215.4 ps, ``u_slice3`` 223.1, ``u_slice0`` 230.4, ``u_slice1`` 231.1),
  against the plan's 10 ps. The tree stage had them 8.7 ps apart (218.2 to
  226.9 ps); routing moved ``u_slice1`` 9.5 ps later. Top_12 had 16.7 ps.
  The tree is balanced on wires estimated from placement: routed, the three
  repeater wires of ``u_slice1``'s chain carry 10.2 to 14.7 fF against 9.4
  to 12.1 fF estimated, and the long last wire into ``u_slice2`` is faster
  than estimated (DR-40, read after this run on its tree-stage and final
  databases). Skew over
  both levels (78.7 ps, limit 100), flat timing and every slice budget
  pass with it.
* The slice's whole sign-off run inside ``make signoff`` and the top's did
  not compare the recorded figures (record: not applicable), since
  ``--record`` wrote them; the release runs did.
* The clock slew check again finds 98.4 ps at SS at the input of the return
  tree's leaf buffer ``clkbuf_leaf_40_return_clk``, where no limit applies.
  Sign-off holds the flop clock pins to 60 ps at TT (worst 46.5 ps, against
  23.5 ps in top_11).
* The TT Liberty view of ``bac_top`` gives ``clk`` a rising maximum clock
  tree path of 175.0 ps, where the latest rising clock pin arrives at
  388.4 ps; the falling figure (403.6 ps) and the SS and FF views (507.1 and
  308.5 ps) are in line with the tree, and release 1.0's TT view gave
  384.4 ps. The cause in the view writer is not found (DR-41). Sign-off
  and flat timing do not read these views.
* Every timing and power figure rests on the abstract SRAM views, which have
  one typical timing view, and is an estimate.
