Release 1.0: slice_16 and top_11, one make signoff from a clean checkout
========================================================================

This run built both levels from a clean checkout of commit fc195fc with an
empty build folder, signed both off, timed them flat, wrote the hand-off views
and ran the project's own checks, all from one command. It is the release run
of version 1.0. Its slice half is run slice_16 and its top half run top_11.

What was run
------------

In a new clone of commit fc195fc, with ``build`` a link to a new, empty
folder outside the clone, on 15 cores:

::

    make -j4 signoff SIGNOFF_FLAGS=--record          13:52:58 to 17:12:02 UTC, 2026-12-25, exit status 0
    signoff run --release signoff/bac_slice.toml     started 17:12:14, side by side with the next
    signoff run --release signoff/bac_top.toml       started 17:12:14
    make handoff; make handoff-record                after both release runs
    make doc-tables DOC_RUN=top_11 DOC_COMMIT=fc195fc

``make signoff`` took 3 h 19 min. The stages ended at these times:

::

    slice synthesis 13:53, slice final database 14:05, slice views 14:06
    slice whole sign-off run 14:06 to 14:13, beside the top's placement
    top synthesis 13:54, placement repair 14:10, clock tree 14:35
    global route 14:41, detailed route 15:14, ECO round 1 15:57, ECO round 2 16:45
    SLVT ECO 16:51, final database and GDS 16:51
    top whole sign-off run, flat timing, hand-off views and checks, side by side, to 17:12

Changes since top_10
--------------------

The stages are those of top_10 (commit 83fd6b2) and slice_15, with changes
that leave the layouts as they were:

* ``make -j4 signoff`` runs in parallel safely. The checks wait for both
  levels' final reports and run side by side, each in its own folder, and
  ``top-gds`` waits for the slice's GDS. The slice's whole sign-off run
  overlaps the top's placement, and the checks overlap the top's sign-off
  run. The first version of the checks target skipped every check and
  reported each one failed, because make searches no implicit rule for a
  phony target. A run with one failing and two passing checks showed it
  before the clean run started, and a static pattern rule fixed it.
* The detailed router runs on 12 threads and every other step on 6. Before
  the change, the slice's route from its global route gave a byte-identical
  database at 6 and 12 threads, and so did the top's (sha256 ``a8e268fe...``
  both times). The top's route took 34 minutes against 39, and the two ECO
  rounds 43 and 48 minutes against 55 and 64.

Reproduction
------------

Each database and netlist of this run that was compared has the same SHA-256
as the one of top_10 and slice_15 in the build folder of those runs:

* ``bac_slice``: ``5_2_route.odb`` and ``6_final.v``.
* ``bac_top``: ``3_3_place_repair.odb``, ``4_1_cts.odb``, ``5_1_grt.odb``,
  ``5_2_route.odb``, ``5_4_eco_1.odb``, ``5_4_eco.odb``, ``5_5_eco_vt.odb``,
  ``6_final.odb`` and ``6_final.v``.

The flat timing reports of both modes are identical files. The SPEF files
differ from top_10's in their ``*DATE`` line only. Every
figure of both whole sign-off runs equals top_10's and slice_15's, except the
RTL simulation's wall time. The figures of the README, the integration notes
and the result tables therefore hold for this run under either name.

Results
-------

From ``make signoff``:

::

    SIGNOFF PASS bac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - slice_16
     - top_11
   * - Setup at SS (ps)
     - 0
     - +8.4
     - +15.1
   * - Hold (ps)
     - 0
     - +7.8
     - +4.7
   * - Static IR, VSS / VDD
     - 0.5%, 2.5%
     - 0.378% / 0.348%
     - 1.71% / 1.55%
   * - Power (mW)
     -
     - 60.2
     - 268.4
   * - Die (um²)
     - 7,050, 40,200
     - 6,979.7
     - 40,112
   * - Cells synthesized
     - 17,000, 32,000
     - 8,342
     - 23,724
   * - Timed endpoints
     -
     - 5,190
     - 15,432

Flat timing over both levels closes: ``func`` setup +8.4 ps at SS and hold
+4.7 ps at FF, ``shift`` hold +4.7 ps at FF, request bus +174.6 ps setup at
SS, return bus +11.4 ps hold at FF. ``make checks`` passed every check after
its bad case: skew over both levels 68.0, 64.1 and 61.4 ps at SS, FF and TT
(limit 100 ps), insertion 506.8 ps (limit 595 ps), hold buffers 2.22% and
2.46% of cell area, SLVT 0.24% and 15.36% of cells, idle power 11.8% of full
load, scan shift through all 8 chains of 7,171 flops, every control output
known after reset, and the outline, utilization, channel, pin edge and layer
checks.

Then, at the same checkout, 17:12:14 to 17:28:23:

::

    SIGNOFF PASS bac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the locked limits (lock: pass) and every recorded
figure with ``runs/signoff.csv`` (record: 23 of 23 figures within 2% on each
level); the file that ``--record`` wrote was the committed one, unchanged.
``make handoff`` then found every stage up to date and wrote 22 views with
their SHA-256 (``runs/handoff_manifest.tsv``, by ``make handoff-record``).
Against top_10's manifest, the netlists, LEF, Liberty views and SDCs have the
same SHA-256. The GDS files differ only in the dates of their library and
cell header records (read record by record), and the SPEF files only in their
``*DATE`` line.

What was not run
----------------

* The slice's whole sign-off run inside ``make signoff`` did not compare the
  locked limits (lock: not applicable, since the clean clone had no locked
  files beside it). A link to them was added beside the clone before the top's
  run, which compared them and passed, as did ``signoff lock`` in the clone and
  both release runs.
* The figures were written to ``runs/signoff.csv`` by ``--record``, so the
  two runs of ``make signoff`` did not compare them (record: not applicable);
  the release runs did.
* The clock slew check again finds 174 ps at the input of the return tree's
  leaf buffer ``clkbuf_leaf_28_return_clk``, where no limit applies (sign-off
  holds the flop clock pins to 60 ps at TT, worst 23.5 ps).
* Every timing and power figure rests on the abstract SRAM views, which have
  one typical timing view, and is an estimate.
