Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row below is a case that failed against the
plan, with the fix now in the plan or in *Niesen-BAC interface*, and the
testbench run or flow run that covers it. DR-15 to DR-20 were found later in
the plan and are fixed in the interface specification. DR-21 to DR-24 were
found in the runs of the top, DR-35 to DR-41 after release 1.0, and DR-42
to DR-47 after release 1.1. EC-1 to EC-5 were found in the review of the
error counter ECO of release 1.2 (plan, section Error counter ECO).

DR-25 to DR-34 are the mutants that survived the mutant check of ``signoff``
in the release run of both levels. The mutant check of ``bac_top_eco`` in run
eco_02 left six of them (DR-28 to DR-30 and DR-32 to DR-34) and no new
survivor; none lies in the changed logic. Each row names the test that now catches
the mutant, or gives the reason why no run at the ports can. Severity none
means that the mutant changes nothing that the interface specification
constrains at the ports.

Testbench runs are named by their ``test`` argument. DR-8 to DR-12 are covered
by runs of the flow, of ``signoff`` or of our own scripts, named with their
figures, and the records of those runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Spill permission was checked in cycle 3 but debited only when the
       decision returned. With 63 credits on channel k, eight back-to-back
       63-cell enqueues to a spilling queue of slice k all see 63 credits and
       spill 504 cells into 63 cells of write-queue space. Tokens overrun the
       bucket depth the same way.
     - serious
     - Credits and tokens are debited by the length when permission is given
       and refunded when the decision is not a spill. Tokens are signed.
     - ``test=spill``
   * - DR-2
     - Queue 5 holds 100 cells in class 2 and is moved to class 5. A 10-cell
       enqueue writes class 5 into the record, so the old cells are dequeued
       from class 5, which ends 90 below zero, and class 2 keeps 100 cells for
       good. With ``NUM_CLASSES`` = 4, class code 9 selects no counter.
     - serious
     - The record keeps the class that its cells are charged to, and every
       enqueue and dequeue returns that class. Words with a class code of
       ``NUM_CLASSES`` or more are not written.
     - ``test=pools``, ``test=registers``
   * - DR-3
     - After a reset of the unit alone the records are zero, but the egress
       still dequeues a 10-cell packet. The occupancy wraps to 65,526, above
       any threshold, so the queue is never admitted on chip again, and the
       pool count wraps.
     - serious
     - A dequeue applies only what is there, returns the applied length as its
       delta and counts in ``DEQ_ERRORS``.
     - ``test=reset``, ``test=pools``
   * - DR-4
     - ``now`` counted cycles in 16 bits and wrapped every 58 us. A head stamped
       at 1,000 and unserved for 80,000 cycles reads an age of 14,464 and passes
       an age limit of ``2**14``. The egress had no way to return head times in
       the time base of the unit.
     - serious
     - ``now`` counts prescaled ticks, ages saturate at ``2**15`` when read, the
       age sweep rewrites old head times, and ``dec_time`` gives out the time
       base.
     - ``test=age``
   * - DR-5
     - Four lanes send incast to queue 3 of slice 0, so bank 3 has an enqueue in
       every cycle. A dequeue of queue 11 (same bank) is held in every cycle,
       ``deq_ready`` falls and the cells of queue 11 are never released.
     - serious
     - A dequeue is held at most once, and in the next cycle the enqueue issue
       of that slice is held instead.
     - ``test=hammer``
   * - DR-6
     - Enqueues of 10 and 20 cells to one queue two cycles apart. The second
       reads the old record after the result of the first has left the
       registers and writes 20 instead of 30. Three cycles apart, the read and
       the write of one address fall on the same edge.
     - serious
     - Forwarding from the three previous operations on both lanes, newest
       first. The SRAM model returns X for a same-edge read and write of one
       address.
     - ``test=hammer``
   * - DR-7
     - A configuration write 10 cycles after reset is acknowledged, and
       initialization then clears its row in cycle 127.
     - serious
     - ``reg_ack`` of a ``CFG_COMMAND`` access waits until initialization ends.
     - ``test=registers``, ``test=reset``
   * - DR-8
     - A unit gate near the root (about 50 ps) enabled by ``deq_valid`` sees
       the enable about 110 ps after its setup time at SS.
     - serious
     - Every gate takes its enable from a register, and the lane capture
       registers sit on an ungated branch.
     - Run top_08: the return gate's enable missed its gating check by
       55.7 ps at SS before repair at the clock tree and met after it. No
       gating check misses in the whole sign-off run.
   * - DR-9
     - Slice sinks at 220 ± 7.5 ps plus 250 ± 40 ps and top sinks at
       470 ± 40 ps already span 95 ps, and a largest insertion of 540 ps gives
       110 ps of skew against the lowest sink.
     - serious
     - One centre for both levels, every sink within 420 to 495 ps, slice
       ``clk`` pins within 10 ps, skew taken over every flop and macro clock pin
       of the flat design without derates.
     - Run top_10 with ``make check-insertion``: skew 68.0 ps at SS over
       every flop and macro clock pin of both levels (limit 100), 64.1 ps at
       FF, 61.4 ps at TT. Largest insertion 506.8 ps at SS. Slice ``clk``
       pins 217.2 to 225.9 ps. (Run top_09: 112.7 ps at SS.)
   * - DR-10
     - Scaled from 1.3% at 1.6 W/mm² with feeds 50 um apart, the top at
       4.2 W/mm² drops about 3.4% against a 2.0% share, while a slice drops
       about 0.65% against 1.0%.
     - serious
     - Shares of 0.5% for the slice and 2.5% for the top, and feed points at
       most 40 um apart on each rail (first 0.7% and 2.3%).
     - Run slice_15: 0.348% (VDD), 0.378% (VSS) against 0.5%. Run top_10:
       1.55% (VDD), 1.71% (VSS) against 2.5% (run top_09: 7.72%, see DR-21).
   * - DR-11
     - A slice has 640 flop-driven macro inputs with 50 ps hold at every
       corner. At FF each needs 18 to 70 ps of delay, about four BUFx2, which
       is 8 to 10% of the slice cell area before any other hold fix.
     - serious
     - Macro clock pins 20 to 30 ps ahead of the slice flops, and the platform
       hold cells allowed for repair.
     - Run slice_13: 2.22% of slice cell area, macro clock pins 24.0 to
       26.4 ps ahead at SS. Run top_09: 6.98% of top cell area.
   * - DR-12
     - A 108 x 83 um slice is 1.301:1, and the macro row left 1.1 um for halos
       and the core margin.
     - minor
     - Slice about 110 x 85 um (1.29:1) with 8 to 10 um pin channels, top about
       277 x 186 um.
     - Run slice_08: 95.04 x 73.44 um (1.294:1) with 6.856 um pin channels.
       Top 249.26 x 160.92 um (1.549:1) in run top_08.
   * - DR-13
     - The ``dec_*`` registers load at the end of cycle 10, so a decision is on
       the pins in cycle 11 and one stage is in reserve, not two.
     - minor
     - No design change. The latency is stated as 11 cycles against 12.
     - ``test=latency``: 11 cycles uncontended, 12 when a sweep slot
       competes.
   * - DR-14
     - ``fakeram7_128x64`` has no write mask, so one 8-bit configuration entry
       cannot be written alone.
     - minor
     - The register port reads and writes whole 64-bit words through
       ``CFG_DATA_LO``, ``CFG_DATA_HI`` and ``CFG_COMMAND``.
     - ``test=registers``
   * - DR-15
     - A reset of the unit alone sets the HBM credit count to zero, and an
       empty HBM write queue never sends a pulse again, so spilling stops for
       good.
     - serious
     - ``spill_credit_ready`` restart handshake.
     - ``test=spill``
   * - DR-16
     - After a class change, the top forms the threshold from the free space
       of the new class while the slice keeps charging the old one, so the old
       class can exceed its limit by far more than the 2,772-cell reserve.
     - serious
     - On-chip admission is refused while the class of the record differs from
       the configured one, and the record adopts the configured class once its
       on-chip occupancy is zero.
     - ``test=order``, ``test=pools``
   * - DR-17
     - Two dequeues of one queue on different lanes take effect in the wrong
       order and leave the older head time, so the next packet is wrongly
       spilled.
     - serious
     - Dequeues of one queue take effect in acceptance order across lanes,
       lower lane first within a cycle.
     - ``test=order``
   * - DR-18
     - A dequeue of the last known packet, sent before the scheduler learns of
       a packet just admitted, has no defined next-head timestamp and can set a
       stale head time.
     - serious
     - The scheduler sends the current ``dec_time`` when it knows of no next
       packet, and ``dec_time`` runs in every cycle.
     - ``test=order``
   * - DR-19
     - Timestamps of packets behind the head are kept outside the unit and wrap
       after ``2**16`` ticks, which the sweep cannot reach.
     - serious
     - ``dec_time`` is 32 bits wide, and the egress clamps older head times to
       ``now - 2**15``.
     - ``test=age``
   * - DR-20
     - Steady traffic to one slice leaves no cycle without an enqueue, so the
       age sweep never runs and stored ages wrap.
     - serious
     - The top reserves a sweep slot every 16 ticks, in which no enqueue or
       dequeue issues.
     - ``test=age``
   * - DR-21
     - Sign-off draws each slice's 87 mA a rail at the slice's centre line, on
       its 0.288 um M6 pins at 1.3 ohm a micron. With the top's nearest M7
       straps 4.1 and 6.7 um from that line, the top dropped 7.72% against
       its 2.5%, 6 points of it on the pins.
     - serious
     - M7 straps on each slice column's centre line (VSS) with VDD 0.72 um to
       either side, and 2 um M8 and M9 straps at 6 um a pair. Each layer's
       share is derived in the plan, section Top grid.
     - Run top_10: 1.71% (VSS), 1.55% (VDD), as solved before the run.
   * - DR-22
     - The tree builder moves the driver of every net listed in
       ``-clk_nets`` to its tree's root, which took the unit clock gates up to
       143 um from the clock root and gave the return gate's clock pin 186 ps
       of slew.
     - serious
     - Gates, root and free-branch buffer fixed before tree building, and each
       gate checked within 15 um of the root.
     - Run top_10: every gate within reach, clock pin slew in sign-off's
       clocks check passed.
   * - DR-23
     - An ECO's repair changes nets that keep their old extracted parasitics
       (or have none), and its reroute moves thousands of neighbours. The ECO
       read +5.2 ps of hold on a scan hop whose extraction gave -24.9 ps.
     - serious
     - Two ECO rounds, the second on the first round's extraction, then a
       timing ECO of SLVT swaps only, which keeps every wire and so the
       extraction.
     - Run top_10: ECO rounds at +10 ps came back at -23.0 and -29.6 ps; the
       SLVT stage gave +15.1 ps, and the final extraction the same.
   * - DR-24
     - Each ``req_now`` bit reaches all four slices on one net, and the top
       is timed against the slice's own paths, not its budgets. In release
       1.0 the top took up to 480.8 ps of the 320 ps input budget and 271.1
       of the 260 ps output budget, and asked 63.4 ps of hold against 25.
       Flat timing closed only because the slice's paths behind its pins are
       short, so a slice ECO within its budgets would break the top.
     - serious
     - A 16-bit copy of ``now`` for each slice. The top is laid out against
       budget views of the slice, whose arcs are the budgets counted from
       the slice's mean flop edge (*Niesen-BAC plan*, section Slice port
       budgets), and wires over 60 um are buffered.
     - ``make check-slice-budgets``. Closed in release 1.1 (run top_14):
       every group of all four instances within budget, the worst 295.7 ps
       of 320 (request, ``u_slice3``), 279.6 ps (control, ``u_slice1``),
       248.8 of 260 (return, ``u_slice1``); at FF every input 20.5 ps or more
       after the mean edge and no return output asked to hold past it (13.0
       ps before it at the latest). Run top_12 had 294.9, 254.8 and 19.5 ps.
   * - DR-25
     - Slice mutant: ``enq_valid_c6`` loses its reset. No run checked that a
       request in flight when a reset starts never comes out after it.
     - none
     - No fix needed. ``enq_valid_c6`` only loads ``enq_valid_c7``, which the
       reset holds at zero, and it copies ``enq_valid_c5``, which the reset
       clears one edge earlier, so it is zero from the second edge of the
       slice's reset on. A reset lasts at least 16 cycles, and the slice
       clocks stay open through it. The reset test now puts the first reset
       edge 0 to 16 cycles after the requests of an idle unit and checks that
       none of them leaves a decision, spill, pool delta, counter event or
       record change.
     - ``test=reset``. The mutant stays as an equivalent survivor.
   * - DR-26
     - Slice mutant: a merged enqueue clears the spill state whenever it is
       merged with a dequeue (``hbm_zero`` stuck at 1 in ``spill_before``). A
       spilling queue whose merged dequeue left HBM cells then stores its next
       packet on chip. No run merged a dequeue with a dropped enqueue.
     - minor
     - The spill test merges a dequeue from HBM and one from on-chip storage
       with an enqueue that has no tokens, on every slice, and expects the
       next packet to be dropped.
     - ``test=spill``
   * - DR-27
     - Slice mutant: record bank 1 is read in every cycle (``read_enable``
       stuck at 1).
     - none
     - None possible at the ports. A bank's read data is used only in the
       cycle after an operation on that bank, and that operation enables the
       same read, so the extra reads cost only power. Counting reads would
       need a probe of the bank enables, and the design check of ``signoff``
       fails a testbench that reaches inside the design.
     - Not covered.
   * - DR-28
     - Top mutant: the dequeue steering is not stopped while the unit is not
       operational (``operational`` stuck at 1 in ``u_deq_steer.stopped``).
       No run offered a dequeue during reset or initialization and checked
       that it was not taken.
     - none
     - No fix needed. The egress lanes are empty from the second reset edge
       on and take nothing until ``deq_ready`` rises after initialization.
       What the steering issues in the one cycle between is dropped by the
       reset of the request registers. The reset test now offers enqueues and
       dequeues on every idle lane throughout reset and initialization and
       checks that none is taken.
     - ``test=reset``. The mutant stays as an equivalent survivor.
   * - DR-29
     - Top mutant: the register request flag ``seen_q`` is not reset. No run
       held a register access across a reset.
     - none
     - No fix needed. The mutant only changes an access whose ``reg_req`` is
       high in the first cycle after reset, which is acknowledged 3 cycles
       after that cycle instead of 4. Both are within the 2 to 8 cycles of
       the register port. The reset test now holds accesses across a reset
       and checks that each is served once, after it, with its effect.
     - ``test=reset``. The mutant stays as an equivalent survivor.
   * - DR-30
     - Top mutant: the dequeue arbiter of slice 1 serves lane 2 first after
       reset instead of lane 0 (bit 1 of the reset value of ``first_q``).
     - none
     - No fix needed. The interface specification leaves the lane that each
       slice serves first after reset free, and the order stays round-robin.
     - Allowed by *Niesen-BAC interface*, section Enqueue and decision.
   * - DR-31
     - Top mutant: slice 2 never holds a dequeue that meets an enqueue to its
       bank (``|candidate`` stuck at 0 in ``u_deq_steer.held``). The dequeue
       then waits while the bank has enqueues, and the lanes behind it at
       that slice wait too (DR-5). The incast ran on slice 0 only.
     - minor
     - The incast with same-bank dequeues runs on every slice, each served
       on its own dequeue lane.
     - ``test=hammer``
   * - DR-32
     - Top mutant: an on-chip dequeue in slice 2 keeps the spill state
       whenever the queue holds HBM cells, whatever the stored spill bit
       (``record.spill`` stuck at 1 in ``drained``).
     - none
     - No fix needed. Every reachable record that holds HBM cells has its
       spill bit set, because only a spill adds HBM cells and it sets the
       bit, and the bit is cleared only when HBM empties. Initialization
       writes zero records, and error injection flips data bits 0 and 1,
       which are on-chip occupancy.
     - Equivalent over reachable records.
   * - DR-33
     - Top mutant: the dequeue-lane ECC check of slice 2 ignores syndrome
       bit 0 when it matches the column of data bit 31 (0x4C). It then also
       flips bit 31 for the double error with syndrome 0x4D.
     - none
     - None possible at the ports. ``ECC_INJECT`` flips data bit 0
       (syndrome 0x07) or data bits 0 and 1 (0x0C), and no other error can
       arise in the banks, so no run can flip the other columns.
     - Not reachable at the ports. The unmutated checker's correction of
       every column is proved by ``make formal`` (DR-43).
   * - DR-34
     - Top mutant: bit 3 of the row address of one configuration bank is
       inverted for register accesses and lookups, but not for
       initialization.
     - none
     - No fix needed. Every access after initialization goes through the
       same inversion, so row r is stored in row r XOR 8 and read back from
       there, for register reads, writes and lookups alike. Initialization
       writes the same zero word to every row, and no access reaches the
       bank before it ends, so every read returns what row r would hold.
     - Equivalent, argued from the RTL.
   * - DR-35
     - ``spill_credit_ready`` is the ready of the HBM credit interface, but
       it was constrained with the spill marks at 489 ps, not at the 400 ps
       of decisions and ready.
     - minor
     - Constrained at 400 ps in ``func``, in the spill group's place, as the
       locked limits of ``bac_top`` list it.
     - Sign-off's port budget check, run top_12.
   * - DR-36
     - The top's ECO cleared every neighbour of a changed cell, Vt swaps
       included (11,691 and 6,901 nets in top_10), and its rounds repaired to
       +10 ps that came back at -23 and -30 ps after extraction.
     - minor
     - A net is routed again only when its pins changed or one of its cells
       is new, moved or of another footprint. Vt twins share their outline,
       pins and obstructions, so a swap keeps its wires.
     - Run top_12: 428 and 184 nets with 4,662 and 2,460 neighbours, 36 and
       35 minutes a round. Run top_14 (release 1.1): 200 and 55 nets with
       2,356 and 772 neighbours, 40 and 39 minutes. The gap between the ECO's
       figure and the extraction is still open: +10.1 ps against -43.9 ps in
       round 1 and +0.5 ps against -17.3 ps in round 2 of top_14; the SLVT
       stage, which keeps every wire, then closed at +15.0 ps.
   * - DR-37
     - The configuration bank clock pins lead the top flops by 7 to 18 ps,
       not the 20 ps that the tree aims at, because their trunks hang on the
       pipeline tree's delay chain.
     - minor
     - The measured lead is enough for the bank paths, as derived in the
       plan, section Clock distribution. A branch of their own from the
       pipeline gate gave 23.3 to 26.5 ps at the tree stage but stopped the
       next global route on GRT-0228, and was taken out again.
     - Run top_12 flat timing: bank inputs +17.3 ps setup at SS and +8.4 ps
       hold at FF, bank outputs +82.5 ps setup, with a lead of 5.4 to
       21.1 ps at SS.
   * - DR-38
     - The slice's own clock slew check reads 65.5 ps at TT at
       ``macro_clock_channel_0/Y``, above the 60 ps that sign-off sets for
       flop clock pins.
     - none
     - None needed. The figure is a channel buffer's output, not a macro
       pin. Every macro clock pin of the flat design is now held to 60 ps
       at TT by ``make check-clock-slew``.
     - Run top_12: 68 macro clock pins, worst 55.0 ps at TT
       (``u_slice0/u_bank7``), flops 41.2 ps.
   * - DR-39
     - The slice copies of ``now`` sit beside their slices, on the ungated
       clock, so that tree spreads over the die and takes 329 leaf buffers
       to balance, against 39.
     - serious
     - The copies are held at the strip's end of the spine through global
       placement, so their increment logic gathers there too, and each
       drives its own repeated net to its slice.
     - Run top_12: idle power 15.8% of full load against 15%. Closed in
       release 1.1 (run top_14): the ungated tree balanced with 21 leaf
       buffers, the free-running branch has 143 cells (492 in top_12, 157 in
       release 1.0), and ``make check-idle-power`` gave 11.8% on the final
       netlists with parasitics.
   * - DR-40
     - The four slice ``clk`` pins arrive 15.7 ps apart at SS in the routed
       top (``u_slice2`` 215.4 ps to ``u_slice1`` 231.1 ps), against the 10 ps
       of the plan's latency table. The tree stage had them 8.7 ps apart;
       routing moved ``u_slice1`` 9.5 ps later. Top_12 had 16.7 ps.
     - minor
     - Not fixed in release 1.1. The tree is balanced on wires estimated
       from placement. Timed on the tree-stage database with that estimate
       and on the final one with the extraction (late paths at SS, after
       this run): the three repeater wires of ``u_slice1``'s chain carry
       14.7, 13.4 and 10.2 fF routed against 12.1, 12.1 and 9.4 fF
       estimated, and its chain arrives 10.0 ps later, while the one long
       wire into ``u_slice2``'s pin is 5.5 ps faster routed than estimated.
       A fix is to balance the four slice chains again on the routed
       database, by resizing their delay buffers in the ECO. Each slice's
       budgets count from its own mean flop edge, so they hold with the
       spread.
     - Run top_14: skew over both levels 78.7 ps at SS (limit 100), every
       slice budget met, flat timing closed. The ECO of release 1.2 keeps the
       tree: in run eco_05 the pins arrive 15.4 ps apart and the skew is
       78.2 ps. Open.
   * - DR-41
     - The TT Liberty view of ``bac_top`` gives ``clk`` a rising maximum
       clock tree path of 175.0 ps, where the latest rising clock pin
       arrives at 388.4 ps; release 1.0's TT view gave 384.4 ps. The
       minimum figures of all three views are short as well (rising 205.4,
       150.2 and 118.2 ps at SS, TT and FF): each is the arrival at
       ``u_slice2/clk`` without the slice's own tree.
     - minor
     - ``write_timing_model`` picks the earliest and latest sink with the
       clock tree path of a macro's clock pin added, but writes the sink's
       network latency alone. At TT the latest sink is ``u_slice1/clk``
       (175.0 ps, plus 201.4 ps in the slice), 1.6 ps after the latest top
       flop. The ECO's view script sets every clock tree path figure of
       ``clk`` from ``report_clock_latency -include_internal_latency`` in
       the same session, notes each change in the view, and stops if it
       cannot read them. The release 1.1 hand-off views are not changed.
     - ``make eco-view-case``; ``make eco-views`` on top_14's final
       database, which gives the tree's figures at all three corners with
       the data arcs unchanged (record ``top_14_views``).
   * - DR-42
     - The worst flop clock pin slew at TT rose from 23.5 ps (top_11) to
       46.5 ps (top_14), at ``u_return.enq_queue_q[14]`` (rising, 54.9 ps
       at SS). The tree stage clustered this flop with four flops 80 um to
       the west, so its leaf buffer ``clkbuf_leaf_35_return_clk`` (BUFx8,
       LVT) sits at their centre and drives 88 um of leaf wire, 85 um of it
       on M2 (15.4 of 17.3 fF). The buffer's output slew is 25.4 ps and the
       wire adds 21 ps. The pin had 42.1 ps on the tree stage's own
       estimate already, and no ECO round, hold buffer or balancing buffer
       is on its path. Leaf 42 reaches 55 um to ``enq_depth_q[48]``
       (42.7 ps).
     - minor
     - Not fixed, since the pin is within the 60 ps limit and the fix
       changes the frozen clock tree. A BUFx24 leaf gives 40.1 ps at best,
       because the wire dominates. Moving the flop's clock pin to
       ``clkbuf_leaf_34_return_clk``, 4 um away, gives about 17 ps
       (estimated with a lumped wire) and changes two leaf nets but no
       placement. The lasting fix is a check of each sink's distance to its
       leaf in the tree stage, which needs a new run from that stage.
     - Read on top_14's final database with its SPEF (46.488 ps rising,
       45.116 ps falling, as sign-off's ``slew/func/TT``) and on its tree
       stage database. Open.
   * - DR-43
     - The testbench can corrupt only data bits 0 and 1 of a record, so the
       checker's correction of the other 55 data bits and the 7 check bits
       was tested nowhere.
     - minor
     - A formal proof on the frozen encoder and checker: for any data, an
       error-free word passes unchanged with both flags clear, a single
       flipped bit at any of the 64 word positions is corrected with only
       the corrected flag set, and any two flipped bits are flagged
       uncorrectable with the corrected flag clear. Data after a double
       error and errors of three or more bits are not covered.
     - ``make formal`` in CI (``formal/bac_slice_ecc.sby``, ABC's pdr on the
       collapsed miter, under a second). Its bad case, column 44 made equal
       to column 41 in a copy of the ECC package, fails
       ``single_corrects`` and ``double_flagged``.
   * - DR-44
     - The slice's Liberty views give its own clock tree path as one figure
       written with an ideal ``clk`` slew, where the top delivers 29 to 33 ps
       at ``u_slice1/clk``. The slice's first delay buffer then runs about
       8 ps slower, so the views understate the slice's clock latency by
       9.8, 8.1 and 6.6 ps at SS, TT and FF, and every arc that carries it
       (510 of 628 values). At TT the ECO'd top's corrected view gives a
       latest clock pin of 376.4 ps against 388.4 ps flat; 3.9 ps of the
       rest is the driving cell that flat timing puts on ``clk`` and the
       views leave out by design.
     - minor
     - Not fixed, since the slice views are frozen. A fix is to write the
       slice's views with an input transition on ``clk`` at the slew that
       the top delivers (14.8 to 30.4 ps at TT over the four instances), or
       to take the top view's internal latency from a flat session with the
       slice netlist and SPEF. Sign-off of the top reads the slice views,
       while flat timing, which closes, and ``make check-insertion`` read
       the slice netlist.
     - Read in sta sessions on the slice's final database at TT with 0 and
       33 ps on ``clk`` (201.4 and 210.2 ps written) and flat on run
       eco_02 (384.5 ps with the view's constraints, 388.4 ps with flat
       timing's). Open.
   * - DR-45
     - Power-up with the return and register gate enables at 0 and the
       ``dec_valid``, ``spill_valid`` or ``reg_ack`` flops at 1, then
       ``rst_n`` low from edge 1: the three outputs stay 1 in cycle 2 and
       sometimes cycle 3. Their flops clear on the pin, but the gates open in
       reset only through the registered ``open_all``, one edge after the
       pin. A parent that samples them during reset sees decisions, spills
       and an acknowledge that were never asked for.
     - serious
     - The nine flops run on the ungated clock (ECO of release 1.2, plan,
       section Error counter ECO), and the repair round puts a hold cell at
       each of the 13 scan inputs next to them that missed or came within
       5 ps of hold. Signed off in run eco_05.
     - ``make check-reset-entry`` (Icarus from that state; the frozen RTL
       fails with ``dec_valid`` 1111 in cycle 2), and ``test=reset``, whose
       first reset starts at edge 1 from a random start (Verilator seed 3,
       at which the frozen RTL fails) and in gatesim from three more.
   * - DR-46
     - With the pool limits at their old reset value of 0xFFFFF and four
       lanes of 63-cell packets at full rate, the shared count passes
       ``2**20 - 1`` by the cells admitted within the counters' lag, wraps,
       and admission resumes: 2,258,172 cells on chip with ``SHARED_USED``
       at 161,020, and a 1-cell packet stored on chip.
     - serious
     - The limits are bounded to 0xFF000 and reset to it, so a count with
       the 2,772-cell reserve above its limit stays below ``2**20`` (plan,
       section Pool reserve). The ECO clears bits 11:0 of each limit in
       reset.
     - ``test=pools`` fills the pools at full rate from the reset limits,
       and holds the count to the stored cells, within 2,772 above the
       limit, and the 1-cell packet off chip. With the old reset value it
       fails at the first decision past the new limit.
   * - DR-47
     - The top's shift SDC holds ``scan_enable`` at 1 at the port, and the
       port drives the SE pin of all eight clock gates. OpenSTA passes no
       clock through an ICG whose SE is held at 1, so shift reaches 993 of
       the synthesized top's 3,447 register clock pins, and hold in shift
       between gate branches and across the slice boundary goes unchecked at
       sign-off, in the shift report and in the handed-off SDC.
     - serious
     - The shift SDC holds scan enable at the scan flops' SE pins and leaves
       the gates' SE pins free. Release 1.1's file is kept for the frozen
       top's hand-off view alone.
     - ``make check-shift-clocks``, whose bad case is release 1.1's SDC.
   * - EC-1
     - A write of 0 to ``DEQ_ERRORS`` a few cycles around a short dequeue:
       the read window of the register port lets the read-back be 0 or 1
       whether the write wins over the events of its cycle or the events are
       added to it, so a bench at the ports cannot tell the two.
     - minor
     - The interface specification gives the same-cycle rule as an internal
       one (the write wins) and its outcome at the ports: an enqueue's ECC
       event is overwritten when its decision leaves in or before the
       ``reg_ack`` cycle and kept when it leaves later, a sweep read's counts
       as a decision in the first cycle whose ``dec_time`` shows its slot's
       tick, and a dequeue's event is overwritten when the dequeue was
       accepted 32 or more cycles before the access, kept when accepted more
       than 8 cycles after ``reg_ack``, and either in between.
     - ``test=registers``, whose error counter part holds every read-back
       to the window while writes land among short dequeues and ECC
       errors. ``make formal`` in CI
       proves the same-cycle rule, saturation and reset on the patched
       counter module by k-induction, and its bad case (a write that adds
       the events of its cycle) fails ``write_wins``.
   * - EC-2
     - On an idle, parked unit the register clock starts at edge s + 2 after
       ``reg_req`` and writes the registers at s + 3, but the pool clock,
       which the counters run on, lets its first edge through at s + 4, so a
       counter write at s + 3 is lost. A bench that writes during traffic
       passes.
     - serious
     - The counters stay on the pool clock and take the write at the edge
       that ends the ``reg_ack`` cycle, s + 4, decoded from ``reg_ack``,
       ``write_q`` and ``address_q``, which hold until the port is idle.
       Moving them to another clock would change the clock of 96 flops and
       the frozen tree.
     - ``test=registers``: a write then a read of each counter on a
       parked unit at reset values, with the pool clock's enable low through
       every write, and again under traffic. With the bench patch alone on
       the frozen RTL it fails (0x014 reads 0, expected 0xaaaaaaaa).
   * - EC-3
     - Routing only the changed nets stopped on DRT-1231 in run top_09, and
       since then the ECO clears neighbours as well (2,356 and 772 nets for
       200 and 55 changed nets in top_14). A goal on rerouted nets from the
       change's size alone undercounts about tenfold, and a resize to
       another footprint unlocks and moves a start cell.
     - minor
     - The goals count the neighbours at the rate of top_14's rounds (plan,
       section Error counter ECO). Repair after the edit adds buffers, sizes
       only the change's own cells and swaps start cells only to their Vt
       twins, with every start cell locked, and the edit and repair stages
       fail if a start cell moved.
     - Sign-off's ``frozen`` check and goals of ``bac_top_eco``, run
       eco_05: 261 cells added, none removed or moved, 63 swapped to their
       SLVT twins, 4,915 nets rerouted against a goal of 7,600, and the
       clock tree unchanged but for the nine flops of DR-45, which the
       check's exception list names.
   * - EC-4
     - Release 1.0's rebuild gave GDS files that differ only in the dates of
       their headers, so the rebuilt frozen top cannot be matched to its
       release by the GDS file's hash.
     - minor
     - ``make eco-frozen`` holds the rebuilt frozen netlists, LEF, Liberty
       views and SDCs to release 1.1's manifest by SHA-256, and both GDS
       files to release 1.1's record by record with the dates of BGNLIB and
       BGNSTR set to zero. It first runs on a netlist put in the place of the
       LEF, and must fail there.
     - ``make eco-frozen`` in ``make signoff``. On the rebuild before run
       eco_02 all ten views were equal to release 1.1's.
   * - EC-5
     - The hand-off rule adds the frozen top's ``bac_top.*`` views. The
       ECO's views under the same names would stop the manifest writer, and
       under other names two tops would be handed over.
     - minor
     - The ECO's rules hand over the ECO'd top under the names
       ``bac_top.*`` in place of the frozen one. The frozen top's views are
       still built, for the check against release 1.1.
     - ``make handoff`` on run eco_02: 22 views, those named ``bac_top.*``
       from the ECO'd build.
