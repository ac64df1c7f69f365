Release 1.2: eco_06, one make signoff from a clean checkout
==========================================================

This run built release 1.2 from a clean checkout of commit a5a0edc with an
empty build folder: the slice, the frozen top (release 1.1's, rebuilt), the
error counter ECO with the repairs of release 1.2, the three whole sign-off
runs, ``make eco-frozen``, flat timing, the hand-off views and the project's
own checks, all from one command. It is the release run of version 1.2, and
it is named eco_06. The layout inputs of a5a0edc are those of ef75411
(run eco_05): the commits between them change only the README, the run
records, the hand-off notes and their table generator.

What was run
------------

In a new clone of commit a5a0edc, with ``build`` a new, empty folder inside
the clone and the locked limits beside the clone from the start, on 15 cores:

::

    make -j4 signoff SIGNOFF_FLAGS=--record          14:14:07 to 18:49:14 UTC, 2026-12-27, exit status 0
    signoff run --release signoff/bac_slice.toml     16:43:38 to 16:50:16, beside the top's ECO rounds
    signoff run --release signoff/bac_top.toml       17:41:43 to 18:01:05, beside the ECO's edit
    signoff run --release signoff/bac_top_eco.toml   18:49:13 to 19:09:09
    make handoff; make handoff-record                after make signoff
    scripts/gds_digest on the hand-off GDS           after make handoff

Each release run started once its level's whole sign-off run in ``make
signoff`` had passed, ran with its own ``--out`` under
``build/release_1_2`` and at the lowest priority, so that it took only
cores that the layout left idle.

``make signoff`` took 4 h 35 min. The stages ended at these times (file
dates in the build folder):

::

    slice synthesis 14:14, slice final database 14:30, slice views 14:31
    slice whole sign-off run to 14:38, beside the top's placement
    top synthesis 14:15, placement repair 14:35, clock tree 15:00
    global route 15:13, detailed route and fill 15:55, ECO round 1 16:36, ECO round 2 17:15
    SLVT ECO, final database and GDS 17:22
    top whole sign-off run to 17:41, beside the ECO's edit
    ECO: synthesis of the patched RTL 14:15, edit 17:56, repair round 18:27
    ECO: SLVT round 18:28, final database and GDS 18:29
    ECO whole sign-off run to 18:46; flat timing, hand-off views and checks beside it, to 18:49

Nothing else ran on the machine beside it but the release runs named above;
the thread count of every step is fixed, so they changed only the run's
duration.

Results
-------

From ``make signoff``:

::

    SIGNOFF PASS bac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bac_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks passed

``make eco-frozen``, inside the same run, held the rebuilt frozen views to
release 1.1's manifest and GDS record, after its bad case:

::

    PASS bac_top.v: SHA-256 afe708d3465157d5 equal
    PASS bac_top.lef: SHA-256 cb6a29b98cf0e4cf equal
    PASS bac_top_ss.lib: SHA-256 4fdd1b003b9f295e equal
    PASS bac_top_tt.lib: SHA-256 593348f3cbef8f2f equal
    PASS bac_top_ff.lib: SHA-256 b8a9ba37640c29fd equal
    PASS bac_top_func.sdc: SHA-256 0059d3710ddc2215 equal
    PASS bac_top_shift.sdc: SHA-256 f5a6ea918012c929 equal
    PASS bac_top.gds: 8273419 records equal without dates
    PASS bac_slice.v: SHA-256 4923f1453e37a8a6 equal
    PASS bac_slice.gds: 2567877 records equal without dates
    10 of 10 views equal to the release

Every bad case of ``make checks`` failed as it should, and every check
passed, with the figures of run eco_05: idle power 3.874 of 32.678 mW of
standard cells (11.9%), the slice budgets within their limits, and all
7,235 register clock pins reached in ``shift``.

Then the release runs, at the same checkout:

::

    SIGNOFF PASS bac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each compared the locked limits (lock: 3 of 3) and its 23 recorded figures
with ``runs/signoff.csv`` as ``--record`` had written it in this run
(record: 23 of 23 on each). ``make handoff`` then wrote the 22 views with
their SHA-256, which ``make handoff-record`` copied to
``runs/handoff_manifest.tsv``; ``runs/release_1_2_manifest.tsv`` keeps the
same list as the reference of release 1.2. Against eco_05's manifest, only
the GDS and SPEF files differ, each with the same size.

Reproduction of eco_05
----------------------

After the run, each file below was compared by SHA-256 with the one that
run eco_05 built at commit ef75411, in the working build folder:

* every database of the slice, from floorplan to final, and its final
  netlist;
* every database of the frozen top, from floorplan through both ECO rounds
  and the SLVT round to final, and its final netlist;
* the ECO's synthesized netlist, its edit, repair, SLVT and final
  databases, and its final netlist;
* the Liberty views at SS, TT and FF, the LEF and the ``func`` and
  ``shift`` SDCs of the slice, the frozen top and the ECO'd top;
* the ECO'd top's flat timing reports in ``func`` and ``shift``.

Every one is the same. So are the result lines that the run printed: the
102 lines of the three whole sign-off runs (one for each check, without
its duration) and the 138 lines of ``make eco-frozen``, the checks and
their bad cases, each set sorted and compared with eco_05's log. The six
hand-off SPEF files differ only in their ``*DATE`` line, and the two
hand-off GDS files have the same records as eco_05's once the dates are
set to zero (``scripts/gds_digest``). The run's ``--record`` wrote ``runs/signoff.csv`` with the same content as
eco_05's, so the file is unchanged. The ECO's log lines are eco_05's:

::

    eco: 567 nets to route again (567 with new pins, the rest on 248 new or resized cells), and 4142 neighbouring nets
    eco repair: 13 hold cells at scan inputs, setup -12.7 ps (TNS -12.7 ps), hold 5.4 ps
    eco: 26 nets to route again (26 with new pins, the rest on 13 new or resized cells), and 658 neighbouring nets
    eco vt: after, 63 cells swapped to SLVT, setup 10.9 ps (TNS 0.0 ps), hold 5.5 ps, SLVT 16.27%

The final report of the ECO'd top reads setup +11.5 ps at SS, TNS 0, hold
+5.5 ps and 29,854 cells, and its whole sign-off run wrote setup slack
0.011471 ns and hold slack 0.005459 ns. The figures, review rows and
hand-off notes that name run eco_05 are therefore this run's as well.

Misses and what was not run
---------------------------

* The four slice ``clk`` pins arrive 15.4 ps apart at SS, against the plan's
  10 ps (DR-40). The ECO keeps the frozen tree.
* The whole sign-off runs inside ``make signoff`` did not compare the
  recorded figures (record: not applicable), since ``--record`` wrote them;
  the release runs did.
* The GDS files and the SPEF views carry dates, so they differ from eco_05's
  byte for byte. The SPEF views differ only in their ``*DATE`` line. The
  hand-off GDS of both levels have the same records as eco_05's without the
  dates (``scripts/gds_digest``, kept as ``runs/release_1_2_gds.tsv``).
* The open items of release 1.2 are unchanged by this run: DR-40, DR-42,
  DR-44 and DR-27, listed in the README and in *Niesen-BAC design review*.
* Every timing and power figure rests on the abstract SRAM views, which have
  one typical timing view, and is an estimate.
