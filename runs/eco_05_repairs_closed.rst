ECO 05: the repairs of release 1.2 closed, sign-off of all three levels
=======================================================================

This run finishes the ECO of release 1.2 (the error counters and the repairs
DR-45 to DR-47) on the working build folder of run eco_04, in which the
frozen design had been rebuilt from an empty folder at commit 549cce7. It
adds a hold cell at each scan input next to the nine moved clock sinks in
the repair round, and then signs off ``bac_slice``, the frozen ``bac_top``
and the ECO'd top ``bac_top_eco`` with one ``make -j4 signoff`` at commit
ef75411.

What was run
------------

::

    make -j4 eco-final-report eco-frozen                      three starts from 08:20 UTC, 2026-12-27; the third 08:39 to 09:31, exit status 0
    make -j4 signoff SIGNOFF_FLAGS=--record                   commit ef75411, 09:39:28 to 10:25:42, exit status 0
    signoff run --release (bac_slice, bac_top_eco, bac_top)   side by side, 10:28 to 11:08, each with its own --out, exit status 0
    make eco-image; make doc-tables DOC_RUN=eco_05            after the sign-off run
    make handoff; make handoff-record                         after the release runs

Every stage of the frozen design and the ECO's edit were up to date by the
content of their inputs, so ``make`` reused them from run eco_04: the repair
round was the first stage that ran again. A clean checkout of ef75411 with an
empty build folder was started beside these runs at 08:57 (at a lower
priority until 10:45); it had not reached the ECO when this record was
written.

Repair round
------------

The new section before ``repair_timing -hold`` places an ``HB4xp67`` (a
miss over 5 ps) or an ``HB2xp67`` at a scan input, next to its flop. The
first start passed the slack limit of ``find_timing_paths -slack_max`` in
seconds where it takes ps, so it took the 11 violators only; the repair
command then stopped again with ``RSZ-3009``, on ``u_registers.reg_rdata[30]``,
whose scan output reaches ``reg_ack`` within the 5 ps margin. The second start
took every scan input within 10 ps, also endpoints of the frozen top far
from the moved flops, and was stopped. The third takes only paths that
start or end at one of the nine moved flops, end at a scan input and lie
within 5 ps of hold. The third gave:

::

    eco repair: before, setup -12.7 ps (TNS -12.7 ps), hold -28.4 ps
    eco repair: u_return.dec_queue[0]$_DFFE_PP_/SI from u_return.dec_valid[3]$_SDFF_PP0_, hold slack -28.4 ps, HB4xp67_ASAP7_75t_L (round 1)
    ...                                                 (9 HB4 and 4 HB2, the last two at +1.0 and +3.7 ps)
    eco repair: 13 hold cells at scan inputs, setup -12.7 ps (TNS -12.7 ps), hold 5.4 ps
    eco repair: after, setup -12.7 ps (TNS -12.7 ps), hold 5.4 ps
    eco: 26 nets to route again (26 with new pins, the rest on 13 new or resized cells), and 658 neighbouring nets
    detailed route: 0 violations
    eco vt: before, setup -11.6 ps (TNS -11.9 ps), hold 5.5 ps
    eco vt: after, 63 cells swapped to SLVT, setup 10.9 ps (TNS 0.0 ps), hold 5.5 ps, SLVT 16.27%

No endpoint was left for ``repair_timing -hold``, which the round now runs
only when one is within its margin. The repair's route took 45 minutes on 12
threads for 684 nets. The final report read setup +11.5 ps at SS, hold
+5.5 ps, 29,854 cells, 0 overflow and 0 route violations.

Sign-off
--------

::

    SIGNOFF PASS bac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bac_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check of ``bac_top_eco`` found no change to ports, pins, pin
order, outline or placement, and none to the clock tree outside the nine
excepted flops (``frozen.except allows 9 changes``). Its figures: 261 cells
added, 0 removed, 63 resized (the SLVT swaps), 0 moved and 4,915 nets
rerouted, against the goals of 310, 0, 0 and 7,600. Flat timing, the hand-off
views and every check of ``make checks`` passed in the same run.

The release runs gave:

::

    SIGNOFF PASS bac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each compared the locked limits and its 23 recorded figures with
``runs/signoff.csv`` as ``--record`` had written it in this run (record: 23
of 23 on each). ``make handoff`` then wrote the views with their SHA-256
(``runs/handoff_manifest.tsv``). The hand-off's func SDC of the ECO'd top
gives the same budgets as release 1.1's, counted from another register
(``deq_lane[1].u_lane.slot_data[1]``), the one nearest the ECO'd top's mean
arrival.

Release 1.1 (top_14) against release 1.2 (this run)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_14
     - eco_05
   * - Setup at SS, sign-off
     - +14.8 ps
     - +11.5 ps
   * - Hold at FF, sign-off
     - +5.5 ps
     - +5.5 ps
   * - Flat ``func``: setup at SS, hold at FF
     - +8.4 ps, +5.5 ps
     - +8.4 ps, +5.5 ps
   * - Flat ``shift``: setup at SS, hold at FF
     - +5,556.2 ps, +5.5 ps, 993 of 7,235 flop clock pins reached
     - +3,922.1 ps, +5.5 ps, 7,235 of 7,235 reached
   * - Insertion delay at SS, flat
     - 513.8 ps
     - 512.9 ps
   * - Skew over both levels at SS, FF, TT
     - 78.7, 56.7, 64.9 ps
     - 78.2, 54.8, 62.7 ps
   * - Slice ``clk`` pins at SS
     - 215.4 to 231.1 ps
     - 215.0 to 230.4 ps
   * - Flop and SRAM clock pin slew at TT
     - 46.5 and 55.0 ps
     - 46.5 and 55.0 ps
   * - Slice input budget used at SS (320 ps)
     - request 295.7 ps, control 279.6 ps
     - request 297.9 ps, control 284.3 ps (u_slice1)
   * - Slice output budget used at SS (260 ps)
     - 248.8 ps
     - 246.1 ps (u_slice1)
   * - Cells, cell area
     - 29,593, 3,974.0 um²
     - 29,854, 4,002.4 um²
   * - Hold buffers, SLVT share
     - 2.49%, 15.87%
     - 2.47%, 16.27%
   * - Idle power
     - 11.8% (3.850 of 32.667 mW)
     - 11.9% (3.874 of 32.678 mW)
   * - Static IR drop, VSS and VDD
     - 1.71%, 1.55%
     - 1.71%, 1.55%
   * - Coverage, lines and branches
     - 100%, 98.99%
     - 100%, 99.03%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Shift setup fell because ``shift`` now times the registers behind the clock
gates (DR-47). The frozen ``bac_top``'s sign-off in this run, with the mended
SDC, gave +3,919.4 ps of shift setup at SS and +5.5 ps of hold at FF.

Misses and what was not run
---------------------------

* The four slice ``clk`` pins arrive 15.4 ps apart at SS, against the plan's
  10 ps (DR-40). The ECO keeps the frozen tree.
* The nine moved flops clock from the ungated tree and their scan
  neighbours from the gated trees; the 13 hold cells between them were
  chosen on the edit's extraction. Sign-off's worst hold at FF, +5.5 ps, is
  the frozen top's own worst path (``u_return.enq_queue_q[15]`` to the scan
  input of ``u_return.enq_queue_q[34]``), as in top_14. Hold at SS fell from
  +20.4 to +14.9 ps in flat timing, on a scan path into one of the moved
  flops (``u_return.enq_depth_q[57]`` to the scan input of
  ``u_return.dec_valid[1]``, through the frozen top's hold buffer
  ``hold8058``), which the repair round left alone since it lies outside
  its 5 ps margin.
* This is not a clean-checkout run: the frozen stages come from run eco_04
  at commit 549cce7, reused because their inputs' content is unchanged at
  ef75411. The clean-checkout run of ef75411 was not finished here.
* The whole sign-off runs inside ``make signoff`` did not compare the
  recorded figures (record: not applicable), since ``--record`` wrote them.
