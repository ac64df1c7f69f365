Top 12: the top keeps its side of the slice port budgets
==========================================================

Release 1.0 (run top_11) closed flat timing, but the top took up to 480.8 ps
of the slice's 320 ps input budget, 271.1 ps of its 260 ps output budget,
and asked the return outputs of ``u_slice0`` to hold 63.4 ps after the mean
edge against 25 ps (``make check-slice-budgets`` on top_11's final views).
Flat timing closed only because the slice's own paths behind its pins are
short, so a slice ECO that used its budget would have broken the top. This
run rebuilt the top from synthesis with three changes, at commit a95bd5a.
The slice is run slice_15 (equal to slice_16), unchanged.

Changes
-------

* Each slice takes ``req_now`` from a 16-bit copy of the ``now`` counter of
  its own (commit 9a6fea6). The copies count on the same tick as ``now`` and
  reset with it, so they equal its low bits in every cycle; the bench passed
  unchanged. In top_11 each ``req_now`` bit was one unrepeated net from one
  INVx3, BUFx2 or BUFx3 to all four slices, and set the input figure of
  every instance.
* The top is laid out against budget views of the slice (commit f0d845b,
  *Niesen-BAC plan*, section Slice port budgets). Each is the slice's timing
  model with its request, control and return arcs set from the budgets,
  counted from the mean clock arrival at its flops behind the ``clk`` pin
  (258.35 ps at SS, 151.57 ps at FF), or the real arc where that is worse.
  Sign-off, flat timing and the final report use the real models.
* Wires over 60 um are buffered, the repeater distance of the budgets, in
  place of 90 um.

The ECO used the new reroute rule of commit cec035c (see below).
``spill_credit_ready`` was constrained at 400 ps, its own budget in the
locked limits.

Budgets
-------

``make check-slice-budgets`` on the final netlists and SPEF of both levels,
worst port group of each kind per instance, in ps (late budgets 320 and 260,
early budgets 0 and -25). The return figure at FF has the sign of the SDC's
minimum output delay: -63.4 means that the top needs the output held 63.4 ps
after the mean edge, and 19.5 that it needs none past 19.5 ps before it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Request, SS, top_11
     - top_12
     - Return, SS, top_11
     - top_12
     - Return hold, FF, top_11
     - top_12
   * - ``u_slice0``
     - 321.9
     - 208.3
     - 174.0
     - 198.7
     - -63.4
     - 19.5
   * - ``u_slice1``
     - 479.2
     - 294.9
     - 271.1
     - 235.2
     - 4.2
     - 26.1
   * - ``u_slice2``
     - 340.9
     - 212.5
     - 131.2
     - 208.4
     - -34.1
     - 19.8
   * - ``u_slice3``
     - 480.8
     - 293.2
     - 255.0
     - 254.8
     - -9.1
     - 25.0

Every group of every instance is within its budget, the control pins at
282.3 ps or less, and every input's earliest arrival 17.2 ps or more after the
mean edge. The tightest is the return bus of ``u_slice3`` at SS, 5.2 ps
inside its 260 ps.

Flow and sign-off
-----------------

::

    placement repair   setup +25.9 ps (budget views, ideal clocks)
    clock tree         setup -37.5 ps, hold +9.5 ps, 556 hold buffers
    global route       setup -10.7 ps, hold +7.9 ps, overflow 0
    detailed route     0 violations
    ECO round 1        before -37.9 ps, after repair -22.4 ps; 428 nets and 4,662 neighbours rerouted, 36 min
    ECO round 2        before -43.3 ps, after repair -41.0 ps; 184 nets and 2,460 neighbours rerouted, 35 min
    SLVT ECO           -43.2 ps to -38.4 ps, 875 cells to SLVT (17.48% of cells)
    final report       setup +15.1 ps, hold +2.0 ps (real views)

The flow's figures are on the budget views. They stayed negative because the
5% late derate of the top's SDC also fell on the budget arcs, which cost the
far return buses 43 ps at SS (``u_slice3/rsp_ecc_corrected`` left the slice
886.5 ps after its ``clk`` pin, against the view's 844 ps at that load). The
budgets are already derated on the slice's side, so the views now take no
derate in the flow (commit 31bc601, after this run). Timed on the real views, the
final layout has +15.1 ps of setup at SS.

The ECO's rule rerouted 428 and 184 nets with 4,662 and 2,460 neighbours,
against 11,691 and 6,901 neighbours in top_10, and each round took 35 to
36 minutes against 43 and 48. Vt swaps no longer clear any wire. The first
round's figure (-22.4 ps) came back at -43.3 ps after extraction, the second
round's (-41.0 ps) at -43.2 ps.

``signoff run`` on the top passed every check except ``levels``, which
failed because the slice's own sign-off report was older than the top's RTL
change. The slice's sign-off was run again (SIGNOFF PASS, 28 checks) and the
top's after it. Sign-off gave setup +15.9 ps at SS and hold +2.0 ps at FF.
Flat timing closed in ``func`` (setup +8.4 ps at SS, hold +2.0 ps at FF) and
in ``shift``.

Own checks
----------

``make checks`` on the final views passed insertion (507.2 ps at SS), skew
(82.1 ps at SS, 71.0 at FF, 68.7 at TT), hold buffers (3.38%), SLVT
(17.48%), the outline, scan shift through all 8 chains, clock slew and the
slice budgets. The macro clock pins, now held to 60 ps at TT in the flat
design, read 55.0 ps at worst (``u_slice0/u_bank7``), the flops 41.2 ps.
Two checks failed:

* Idle power was 15.8% of full load, against 15% (11.8% in top_11). The
  ungated clock tree took 492 cells and 2.47 mW idle, against 157 cells and
  1.15 mW. The placer had pulled each slice's copy of ``now`` to that slice,
  so the tree spread over the die (283 to 384 ps before balancing) and took
  329 leaf buffers to balance, against 39. The counters are now held by the
  timestamp (see below), which is not yet in a routed run.
* The four-state simulation stopped on the copies' reset, written as an
  assignment pattern to an unpacked array, which Icarus rejects. The reset
  is now a loop, which Yosys maps to the identical netlist, and the check
  passes on the RTL.

Not run
-------

Neither the hand-off views nor their manifest were written for this layout,
no ``signoff run --release`` was made, and this is not a release.

After this run
--------------

* Run top_13, with the configuration banks on a clock branch of their own,
  stopped in its global-route repair on GRT-0228 (an edge's usage wrapped to
  65535) in both orders of repair and incremental routing, where this run's
  tree had passed. The branch was taken out again, and its cause is not yet
  found.
* A fence to keep the slice counters beside the timestamp stopped global
  placement twice: over the whole strip, the placer treated it as excluded
  from every other cell (GPL-0301), and in an 8 x 12 um box it found no free
  area (GPL-0304). Moving the counter flops after global placement left their
  increment logic at the slices (-86.5 ps at placement repair). The counters
  are now held at the strip's end of the spine through global placement and
  legalized at placement repair (commit d8e293f).
* That change, with the budget views free of derate, was run on this run's
  floorplan to the clock tree in a scratch build: placement repair +40.2 ps,
  the ungated tree built at 183.5 to 212.9 ps and balanced with 21 buffers
  (329 here, 39 in top_10), 97 hold buffers at the tree stage (556 here),
  setup +3.4 ps and hold +9.2 ps after its repair, and the slice ``clk`` pins
  at 218.2 to 226.9 ps. Its global route passed with no overflow, setup
  +2.2 ps and hold +9.1 ps, TNS 0. On the tree-stage database, with the
  top's parasitics estimated from placement, ``make check-idle-power`` gave
  11.5% of full load (3.705 of 32.093 mW) and ``make check-slice-budgets``
  passed at all four slices (request 282.9 ps at most, return 231.4 ps).
  These are estimates. The routed layout made from it is the release run
  of version 1.1 (run top_14, *Release 1.1: slice_17 and top_14, one make
  signoff from a clean checkout*), where idle power was 11.8%.
