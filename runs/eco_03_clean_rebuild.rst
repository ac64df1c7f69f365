ECO 03: the release 1.2 build from a clean checkout, stopped at the ECO's sign-off
==================================================================================

This was to be the release run of version 1.2: one ``make -j4 signoff
SIGNOFF_FLAGS=--record`` in a new clone of commit 40bcf14, with ``build`` a
link to a new, empty folder outside the clone and the locked limits beside
it, on 15 cores. It rebuilt both levels, showed that the rebuilt top is
release 1.1's, and applied the error counter ECO, but it stopped at the ECO's
sign-off run, because ``make`` had not built the files that this run reads.
It is therefore not a release run, and release 1.2 is not released.

What ran
--------

::

    make -j4 signoff SIGNOFF_FLAGS=--record     13:48:17 to 17:52 UTC, 2026-12-26, exit status 2

The stages ended at these times (file dates in the build folder):

::

    slice synthesis 13:49, slice final database 14:00, slice whole sign-off run to 14:14
    top synthesis 13:49, placement repair 14:05, clock tree 14:29
    global route 14:44, detailed route 15:24, fill 15:25
    ECO round 1 16:05, ECO round 2 16:47, SLVT ECO and final database 16:54, GDS 16:55
    error counter ECO: edit 16:55 to 17:26, repair 17:27, SLVT round and final database 17:30

The slice's and the frozen top's whole sign-off runs passed:

::

    SIGNOFF PASS bac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make eco-frozen`` held the rebuilt frozen views to release 1.1's manifest
and GDS record:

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

The ECO stages printed the lines of run eco_02, figure for figure: 183 cells
added, 429 nets and 2,763 neighbours rerouted, 0 route violations, setup
-14.5 ps before repair, 8 cells to SLVT, setup +14.8 ps and hold +5.4 ps
after. The edit's, the SLVT round's and the final databases and the final
netlist of the ECO'd top have the same SHA-256 as eco_02's, and so do the
frozen top's and the slice's final databases.

Why it stopped
--------------

The ECO's sign-off run failed 11 checks (design, bench, coverage, mutants,
gatesim, size, equiv, rtl, power, ir, goals), each on a missing file:

::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/bac_top_eco/synth/1_2_yosys.v
    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/bac_top_eco/src/tb/bac_model_pkg.sv
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 32 named files do not exist: build/bac_top_eco/src/rtl/bac_pkg.sv, ...
    SIGNOFF FAIL bac_top_eco (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, power, ir, goals; not applicable: antenna, rebuilt, faults, record

The rule of ``eco-signoff`` asked for the ECO's final report, ``make
eco-frozen`` and the frozen top's sign-off prerequisites, but not for
``eco-synth``, which applies the patches to the copy and synthesizes it. In
the working build of run eco_02 those files were there from earlier
targets, and CI builds them in its own order, so the gap showed only from
an empty folder. ``make checks`` applied the patches later in the same run
and passed, with flat timing of the ECO'd top; since ``--record`` was set,
the failed run also wrote its 10 figures over the ECO's row of
``runs/signoff.csv`` in the clone.

The fix, at commit ef1f9d6, makes ``eco-signoff`` depend on ``eco-synth``.
``scripts/check_signoff_prereqs``, now in CI, reads ``make -n`` of each
level's sign-off target and fails when a file under ``build/`` that the
configuration or its design file names is built by no stage before
``signoff`` runs. On the rule of 40bcf14 it named the 35 missing files; on the
fixed rule the three targets pass, and CI's bad case drops ``eco-synth``
again and must fail.

The same build, continued at the fixed commit
----------------------------------------------

The clone was then moved to commit ef1f9d6 and ``make -j4 signoff
SIGNOFF_FLAGS=--record`` ran again on the same build folder, 17:54:56 to
18:21:51 UTC, exit status 0. Every stage was up to date by the content of its
inputs except the patched copy's synthesis, which ran for the first time;
the sign-off runs, ``make eco-frozen``, flat timing and ``make checks`` ran
again, as they do on every call:

::

    SIGNOFF PASS bac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bac_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    10 of 10 views equal to the release
    checks passed

``--record`` wrote the same figures as run eco_02 for all three
configurations: ``runs/signoff.csv`` in the clone was unchanged from the
commit afterwards. At the same checkout, 18:21:58 to 18:47:45, side by side:

::

    SIGNOFF PASS bac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each of the three ``--release`` runs passed ``lock`` and compared 23 of 23
recorded figures; ``frozen`` of ``bac_top_eco`` passed 6 of 6 items, and its
goals 7 of 7. ``make handoff`` then wrote 22 views, the top's from the ECO'd
build; their netlist, LEF, Liberty views and SDCs have the SHA-256 of
eco_02's hand-off, and the GDS and SPEF files differ from them in their
dates. ``make handoff-record`` rewrote the manifest in the clone. It is not
kept: the hand-off of record stays release 1.1's until a release run passes.

This shows that the ECO's sign-off passes on a top rebuilt from an empty
folder. It is not the release run that the release needs, since the run
that built the layout was made at another commit than the one that signed
it off.

Not run
-------

* The release run. One ``make -j4 signoff`` from a clean checkout of the
  fixed commit takes about 4 h 5 min on this machine, which did not fit in
  what was left of this working session after the stop; it is the open item
  of release 1.2.
