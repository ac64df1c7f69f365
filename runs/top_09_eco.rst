Top 09: ECO on the routed database
==================================

Run 08 left 57 setup endpoints (-18.4 ps), one hold endpoint (-4.1 ps at FF),
45 slew misses on repair buffers and one clock pin at 86 ps of slew at TT. The
ECO stage (``flow/bac_top/eco.tcl``) works on the filled database with its
extracted SPEF: clock leaf buffers whose sinks see more than 75 ps at SS are
sized up one step, then ``repair_design``, setup and hold repair, and a
legalization in which only new and resized cells may move. Nets whose pins
changed or moved lose their wires, a global route gives every net guides, and
the detailed router fills in the rest.

Two attempts failed first.

* The sinks' slew was read as seconds, so every clock leaf buffer was sized
  up. OpenSTA reports it in the SDC's unit (ps).
* With every legalized cell free to move, 11,710 nets needed new wires. The
  unchanged cells are now locked while the placer runs, which left 281.

The router then stopped on a pin of an untouched scan-enable net with no access
point (DRT-1231), and the retry in the same session routed every net again.
Hold at FF came out at -21.5 ps. The stage now also clears the wires of the
signal nets on cells within a micron of a rerouted pin (16,080 nets here, clock
nets kept), which avoided DRT-1231 and took 50 minutes of detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - After repair, on the old SPEF
     - Run 09, extracted
   * - WNS at SS (ps)
     - -18.4
     - +10.2
     - -3.0
   * - TNS at SS (ps)
     - -392.1
     - 0
     - -5.1
   * - Worst hold at FF (ps)
     - -4.1
     - +5.2
     - -24.9
   * - Skew at SS, flow report (ps)
     - 93.5
     -
     - 99.1

The setup misses left are two ``rst_n`` paths into ``enq_lane[3]``. The hold
miss is a scan hop with no logic, from a flop of the pipeline tree to one of
the return tree (``slice_pipe[1].u_threshold.req_deq_queue[0]`` to
``u_return.enq_queue_q[21]/SI``), which the return tree clocks 44 ps later at
FF. Repair saw +5.2 ps on the fill stage's SPEF and the extracted result
reads -24.9 ps, and the cause of that 30 ps is not found yet. The rerouted
neighbour nets change the parasitics that repair worked on, so the next step
is a second ECO round on the extracted result.

From the whole run of ``signoff run signoff/bac_top.toml --record``
(``SIGNOFF FAIL``, 25 checks passed, the level check on the slice's repeated
run passing):

::

    FAIL  electrical slew/func/SS: 15 pins over; worst place3410/A 0.3632 ns (at most 0.32)
    FAIL  slack      setup/func/SS: -0.003245 ns, rst_n to enq_lane[3].u_lane.slot_data[35]/D; 2 of 7442 endpoints
                     hold/func/FF: -0.024912 ns, slice_pipe[1].u_threshold.req_deq_queue[0]/QN to u_return.enq_queue_q[21]/SI
    FAIL  clocks     slew/func/TT: 96.036 ps (at most 60), u_return.returned_deq_length[18]/CLK; 1 of 3379 pins over
    FAIL  ir         drop/VDD: 7.0834 % (at most 2.3); drop/VSS: 7.7223 % (at most 2.3)
    PASS  structure, lvs, drc, equiv, gatesim, crossings, coverage, mutants, levels

The slew misses fell from 45 to 15 pins and the structure check passes with the
two ``[[allow]]`` entries. The leaf buffer of the slow clock pin was sized up
one step, and the pin now reads 96.0 ps at TT against 86.0 ps in run 08. Its
cause is not found yet. ``make check-insertion`` on this layout gives 112.7 ps
of skew at SS (395.9 ps at ``u_config0.u_macro/clk`` to 508.6 ps at a top
flop), 91.9 ps at FF and 89.9 ps at TT. Every miss is in ``signoff/pending``,
and the whole run repeated with that list gives ``SIGNOFF OPEN`` (26 passed;
open: ir, slack, clocks, electrical), the record check passing on the new row
of ``runs/signoff.csv``.

``make check-clock-slew`` reads the worst clock slew at the return gate's own
``CLK`` pin, 186.4 ps at SS and 183.0 ps at TT (no SDC limit applies there).
The clock tree stage places the eight gates beside the root buffer, yet in
the database that it saves right after building the trees (before any repair)
the four unit gates already stand 17 to 143 um from the root, near their own
sinks (the return gate at (143.3, 104.5) um in the vertical channel, the pipeline
gate at (66.4, 81.5) um), and the buffer of the free branch at (21.7, 63.2) um.
The slice gates, whose nets are not given to the tree builder, stay at the
root. The legalizations in between move no cell more than 26.7 um, so the move
falls in the tree building or the delay chains; the tree builder's handling of
the drivers of the listed nets is the first suspect. The next clock tree run
reads the gates' positions after each step and puts them back beside the
root, since a gate far away on the root's own net explains its slew and part
of the spread between the trees.
