ECO 02: error counters on the rebuilt frozen top
================================================

The error counter ECO ran in ``make`` on a working build folder at commit
d5e6fa8. The frozen stages rebuilt the top from the frozen scripts first, and
``make eco-frozen`` found every frozen view equal to release 1.1's (run
top_14): the netlists, LEF, Liberty views and SDCs by SHA-256, and both GDS
files record by record without their dates. The ECO stages then ran from the
frozen final database, 11:00 to 11:40 UTC, and ``signoff run`` of
``bac_top_eco`` followed. This is not the release run, which rebuilds
everything from a clean checkout in one ``make signoff``.

What ran
--------

The edit added the 183 cells of the plan, placed them in free sites with
every start cell locked, and routed the changed nets with their neighbours in
34 minutes, 27 of them in the detailed router:

::

    edit: 183 cells added
    max displacement            6.0 u
    eco: 429 nets to route again (429 with new pins, the rest on 183 new or resized cells), and 2763 neighbouring nets
    Total          1216524         46230            3.80%             0 /  0 /  0
    detailed route: 0 violations

The repair stage read the edit's extraction. Hold needed nothing, and setup
missed by 14.5 ps on three bit-31 paths, which end the counters' carry chain
through the new OA22:

::

    eco repair: before, setup -14.5 ps (TNS -14.5 ps), hold 5.4 ps
    [INFO RSZ-0033] No hold violations found.
    eco: no wire to change

The SLVT round, on the same parasitics, swapped eight start cells to their
twins: three event flops, three counter flops, ``rebuffer9265`` and
``_28674_``.

::

    eco vt: pass 0, 3 paths, 7 cells to SLVT, setup 8.1 ps (TNS 0.0 ps), hold 5.4 ps, SLVT 16.12%
    eco vt: pass 1, 1 paths, 1 cells to SLVT, setup 14.8 ps (TNS 0.0 ps), hold 5.4 ps, SLVT 16.12%

The extraction of the final database gave the same figures, since the last
round keeps every wire: sign-off read setup +14.8 ps and hold +5.4 ps.

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/bac_top_eco.toml`` passed 30 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for ``bac_top_eco`` yet.
A second whole run with ``--record`` wrote that row and ended in SIGNOFF
PASS (30 checks passed; ``record`` wrote 21 figures and compared none).
``signoff run --release`` of ``bac_top_eco`` on the same build then gave
SIGNOFF PASS with 31 checks, ``record`` 23 of 23 compared. The ``frozen`` check
passed with every kept item unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cells_added``
     - 230 or fewer
     - 183
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - none set
     - 8 (SLVT twins)
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 5,600 or fewer
     - 3,010

The other figures against the frozen top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top (top_14)
     - ECO'd top
   * - Setup at SS, sign-off
     - +14.8 ps
     - +14.8 ps
   * - Hold at FF, sign-off
     - +5.5 ps
     - +5.4 ps
   * - Flat timing, ``func``
     - +8.4 ps setup, +5.5 ps hold
     - +8.4 ps setup, +5.4 ps hold
   * - Placed cells
     - 29,593
     - 29,776
   * - Standard cell area
     - 3,974.0 um2
     - 3,995.6 um2
   * - SLVT share
     - 15.87%
     - 16.1%
   * - Hold buffer area
     - 2.49%
     - 2.47%
   * - Power at TT, sign-off
     - 268.4 mW
     - 268.4 mW
   * - Static IR drop
     - 1.71%
     - 1.71%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 98.99%
     - 100%, 99.03%

The six surviving mutants are those of release 1.1 (DR-28 to DR-30 and
DR-32 to DR-34), and none lies in the changed logic. Three mutants of the
changed logic were drawn in the bench patch's own trials with other seeds,
and all were caught.

``make checks`` on the ECO'd top passed every check, and flat timing over the
ECO'd top and its four slices closed in ``func`` and ``shift`` at SS and FF.
The ECO'd views give ``clk`` the tree's clock tree paths at every corner
(TT maximum rising 376.4 ps, corrected from the writer's 175.0 ps, DR-41).

``make -j4 signoff`` then ran whole on the same build at commit ee999c1, with
every stage up to date, from 12:53 to 13:21 UTC. It gave SIGNOFF PASS for
``bac_slice`` (29 checks), ``bac_top`` (30) and ``bac_top_eco`` (31, the
record compared), 10 of 10 frozen views equal in ``make eco-frozen``, flat
timing closed on both tops, and ``make checks`` passed.

Not run or not checked
----------------------

* The release run: one ``make -j4 signoff`` from a clean checkout, and
  ``signoff run --release`` on the three configurations from it.
* ``make handoff-record``: the hand-off of this build was written
  (22 views, the top's from the ECO'd build) but its manifest is not kept.
* The figures of the frozen top's own sign-off were not run again here; the
  frozen top is release 1.1's, file for file.
