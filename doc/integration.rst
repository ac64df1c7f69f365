Niesen-BAC integration
======================

``bac_top`` is the buffer admission unit of one packet-processing core,
hardened as one block. It holds its own logic and four configuration SRAMs in
a strip along the west edge, and four instances of the hardened partition
``bac_slice`` with eight record SRAMs each. It runs on one clock, ``clk``, at
889 ps, and every output is driven from a flop.
What the ports carry is specified in *Niesen-BAC interface*, and the
structure, clocking and budgets in *Niesen-BAC plan*.

The figures below are release 1.2's: run eco_05 for the top (commit
ef75411), which is release 1.1's top (run top_14) with one ECO, and run
slice_17 for the slice. One ``make signoff`` at that commit signed off the
slice, release 1.1's top and the ECO'd top, and the release bars of
``signoff run --release`` pass on all three. The release run eco_06, one
``make signoff`` from a clean checkout of commit a5a0edc, built the same
databases, netlists, Liberty, LEF and SDC views byte for byte and signed off
all three again. The slice is unchanged from release 1.0 (slice_15,
slice_16 and slice_17 are the same databases byte for byte).
The top's outline and pins are those of top_10: every pin box of the final
database is the same, and so is the number of supply wire shapes, and
sign-off's frozen check finds no change to ports, pins, outline or placement
between top_14 and eco_05. Where a section names top_10, its figures hold for
eco_05.
Every timing and power figure rests on the abstract SRAM views, which
have one typical timing view, and is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - top_10
   * - Die
     - 249.264 x 160.920 um (1.549:1), 40,112 um²
   * - Core
     - 247.104 x 158.760 um, 1.08 um inside the die on every side
   * - Signal layers
     - M1 to M7, pins on M4 (west and east edges) and M5 (south edge)
   * - Power layers
     - M8 and M9 carry power only, supply pins on M9
   * - Abstract
     - M1 to M9 obstructed over the whole block

The block is placed R0, because its pin edges follow the data flow of the
core: ingress and egress west, HBM east, register port south. The abstract
obstructs every layer up to M9, so no route of the parent crosses the block.

Inside, the strip takes x = 1.08 to 46.10 um. The four slices (95.04 x 73.44
um each) form a 2 x 2 array east of it, with the spine between the rows at
y = 74.52 to 86.40 um and the vertical channel ``vc`` between the columns at
x = 141.14 to 153.14 um.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Orientation
     - Lower left corner (um)
   * - ``u_slice0``, ``u_slice1``
     - ``bac_slice``
     - R0
     - (46.104, 86.400), (153.144, 86.400)
   * - ``u_slice2``, ``u_slice3``
     - ``bac_slice``
     - MX
     - (46.104, 1.080), (153.144, 1.080)
   * - ``u_config0`` to ``u_config3``
     - ``fakeram7_128x64``
     - R0
     - x = 27.384 at y = 138.240, 112.320, 27.024 and 1.104

Ports
-----

The pins are placed by region, and the table gives the spans that top_10
used. The LEF gives the exact positions, which the next run may move within
their regions. Pins on the west and east edges are on M4 and those on the
south edge on M5.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge and span in top_10
     - Input budget
     - Output budget
   * - Clock
     - ``clk``
     - 1
     - west, y = 80.46 um (middle of the spine)
     -
     -
   * - Enqueue
     - ``enq_*``
     - 80
     - west, upper 38% of the edge, y = 99.9 to 107.4 um
     - 356 ps
     - 400 ps
   * - Decision
     - ``dec_*``
     - 156
     - west, middle 24%, y = 65.6 to 80.6 um
     -
     - 400 ps
   * - Dequeue
     - ``deq_*``
     - 148
     - west, lower 38%, y = 46.9 to 61.1 um
     - 444 ps
     - 400 ps
   * - Reset
     - ``rst_n``
     - 1
     - west, y = 78.44 um, beside ``clk``
     - 444 ps
     -
   * - HBM
     - ``hbm_credit``, ``spill_*``
     - 81
     - east, across the spine, y = 76.6 to 84.3 um
     - 489 ps
     - 489 ps
   * - Register
     - ``reg_*``
     - 79
     - south, under the strip, x = 2.4 to 46.0 um
     - 444 ps
     - 444 ps
   * - Scan
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - 17
     - south, from the west corner to ``vc``, x = 2.0 to 153.1 um
     - 444 ps
     - 444 ps
   * - Supply
     - ``VDD``, ``VSS``
     -
     - M9 straps across the core
     -
     -

The budgets are those of ``func``. They count from the mean clock arrival at
the top's registers (see Clock), every early budget is 0 ps, and in ``shift``
every port has 4,000 ps. They assume that a repeater of the neighbouring unit
(BUFx2_ASAP7_75t_L) drives each input over a short wire and that each output
drives at most 4 fF.

Clock
-----

``clk`` enters on M4 on the west edge at the middle of the spine, and the root
buffer (BUFx16f_ASAP7_75t_SL) stands beside the pin. The constraints assume a
BUFx8_ASAP7_75t_L driving the pin, which presents 2.59 fF at SS. The unit uses
the rising edge only and has no generated clock. It runs at 889 ps in
``func`` and at 10 ns in ``shift``, and its constraints take 27 ps of setup
and 8 ps of hold uncertainty.

Every port budget counts from the mean arrival of the clock at the top's
registers, as though the parent's register on the other side of the port took
the same edge. The parent's clock tree must therefore reach ``clk`` earlier
than the registers that face the unit's ports, by the mean arrival in the
table below (476.6 ps at SS). The Liberty views carry the earliest and latest
clock arrival as the clock tree path arcs of ``clk``, for a parent tree that
balances against them.

.. list-table::
   :header-rows: 1

   * - Figure (eco_05)
     - SS
     - TT
     - FF
   * - Mean arrival at the top's registers
     - 476.6 ps
     - 353.0 ps
     - 280.5 ps
   * - Clock tree path of ``clk`` in the Liberty view, min and max, rising
       (the min is a slice ``clk`` pin with the slice's own tree)
     - 422.5, 507.2 ps
     - 313.9, 374.2 ps
     - 251.3, 307.9 ps
   * - Every flop and macro clock pin of both levels, earliest to latest
     - 434.7 to 512.9 ps
     - 323.1 to 385.8 ps
     - 258.6 to 313.3 ps
   * - Skew over both levels (limit 100 ps)
     - 78.2 ps
     - 62.7 ps
     - 54.8 ps
   * - Slice ``clk`` pins
     - 215.0 to 230.4 ps
     - not read
     - 122.9 to 140.7 ps

The means at SS and FF and the slice pins come from the flow's final report,
the TT mean from the sign-off run's port skew check, the Liberty figures from
the hand-off views, and the spread and skew from ``make check-insertion``. The
largest insertion, 512.9 ps at SS, is within the 595 ps limit. The four
slice ``clk`` pins arrive 15.4 ps apart at SS, against the 10 ps of the plan's
latency table; the slice budgets and flat timing hold with it.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. The top registers it, and the pin
also stops the capture of port transfers in the cycle in which it is sampled
low. The parent drives it from a register on ``clk`` within the 444 ps input
budget. The rules are specified in *Niesen-BAC interface*, section Reset and
initialization.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Shortest reset
     - 16 cycles with ``rst_n`` low
   * - Register port
     - served from the first cycle after reset ends, ``CFG_COMMAND`` only
       after initialization
   * - ``enq_ready``, ``deq_ready``, ``spill_credit_ready``
     - rise 128 to 140 cycles after the last edge with ``rst_n`` low (113.8 to
       124.5 ns at 889 ps)

Until they rise no enqueue or dequeue is accepted. The HBM side must drop its
credit state while ``spill_credit_ready`` is low, and when it rises send one
``hbm_credit`` pulse for every free cell of its write queue. A reset of the
unit alone loses the queue records.

Scan
----

Scan is mux-D with SDFH flops, shifted at 10 ns with ``scan_enable`` high.
Every clock gate takes ``scan_enable`` on its test enable, so every gate is
open while the chains shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Contents
   * - 0 to 3
     - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - 844, 845, 845, 845
     - the top's own flops, stitched by location
   * - 4 + k
     - ``scan_in[4+k]``, ``scan_out[4+k]``
     - 948 each
     - both chains of slice k (474 flops each) in series

In ``func`` the constraints hold ``scan_enable`` at 0 on the port. In
``shift`` they hold it at 1 on the SE pins of the top's scan flops and on the
slices' ``scan_enable`` pins, and the port keeps its 4,000 ps budget, so its
paths to the clock gates' SE pins are timed and those to the flops are not.
The tester must let it settle between the last shift edge and the capture
edge, for example at the 10 ns shift period.
A shift simulation of the final netlists with flop delays passed every chain
in top_09 (7,171 flops).

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, which run across the
core height. In top_10 they are 2 um wide, with one strap of each rail every
6 um (``VSS`` at x = 2.08 um + 6k, ``VDD`` at 5.08 um + 6k).

The top's static IR analysis feeds each rail from bumps on a 40 um lattice,
with the ``VSS`` lattice offset from the ``VDD`` lattice by 20 um in both
directions and the ``VDD`` lattice centred on the core. Each 16 um bump pad
feeds the M9 straps of its rail beneath it at three points 6 um apart, at its
centre and 6 um above and below. The power grid stage derives the map from the
built straps, ``make top-bumps`` rewrites it when the die moves, and the list
of points stands in the ``[power]`` table of ``signoff/bac_top.toml``. In
top_10 it gave 180 ``VDD`` and 154 ``VSS`` points, since each pad covers two
or three straps of its rail. The parent must put its bumps
on this lattice, or feed the M9 straps at least as densely, for the IR result
to hold. The analysis starts at the feed points, so the parent's supply network
up to the bumps is outside the unit's share.

The 3% static drop per rail is shared between the levels, because a slice cell
sees the top grid's drop to the slice supply pins plus the slice grid's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of 3%
     - Measured
     - Run
   * - ``bac_top``
     - 2.5%
     - 1.71% (``VSS``), 1.55% (``VDD``)
     - eco_05
   * - ``bac_slice``
     - 0.5%
     - 0.378% (``VSS``), 0.348% (``VDD``)
     - slice_17

The analysis takes 3 mW for each 1R1W and 2 mW for each single-port SRAM, and
draws each slice's current at its M6 supply pins. The workload run of the
top's sign-off (eco_05) gave 268.5 mW for the unit at TT, 257.5 mW of which
it counts as macro power. At 0.70 V that is about 383 mA per rail.

Hand-off views
--------------

``make handoff`` builds both levels' views and copies them into
``build/handoff`` with ``MANIFEST.tsv``, which lists each file with its size
and SHA-256. ``make handoff-record`` keeps that manifest with the runs.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``bac_top.gds``, ``bac_slice.gds``
     - The top's GDS contains the slice layout. The SRAM cells are empty.
   * - Abstract
     - ``bac_top.lef``, ``bac_slice.lef``
     -
   * - Timing
     - ``bac_top_ss.lib``, ``bac_top_tt.lib``, ``bac_top_ff.lib``, and the
       same for ``bac_slice``
     - SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C
   * - Netlist
     - ``bac_top.v``, ``bac_slice.v``
     - The top's netlist instantiates ``bac_slice``.
   * - Parasitics
     - ``bac_top_ss.spef``, ``bac_top_tt.spef``, ``bac_top_ff.spef``, and the
       same for ``bac_slice``
     - ASAP7 has one set of extraction rules, so the three are alike.
   * - Constraints
     - ``bac_top_func.sdc``, ``bac_top_shift.sdc``, and the same for
       ``bac_slice``
     - One for each mode, written against the built tree

Each Liberty view is written from the extracted layout at its own corner with
the tree propagated, so the insertion delay is in its arcs. The views carry no
power data. The hand-off SDC counts every budget from the clock pin of the
register nearest the mean arrival, so it serves timing with the netlist and
SPEF. A parent that uses the Liberty views times the ports through their arcs
instead.

Release 1.1's ``bac_top_shift.sdc`` holds ``scan_enable`` at 1 on the port,
and so on the SE pin of every clock gate, where OpenSTA stops the rising
edge. Every register and SRAM behind a gate is then untimed in ``shift``: read
flat, ``clk`` reaches 993 of the 7,235 flop clock pins of both levels and none
of the 68 SRAM clock pins. Release 1.2's shift SDC holds scan enable at the
scan flops instead (see Scan), and ``make check-shift-clocks`` fails if
either mode's SDC, or the handed-off shift SDC, leaves one of these pins
without ``clk``. A parent that reads release 1.1's file should take release
1.2's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Result (estimates)
     - eco_05
   * - Flat timing, ``func``, setup at SS
     - +8.4 ps, no failing endpoint
   * - Flat timing, ``func`` and ``shift``, hold at FF
     - +5.5 ps, no failing endpoint
   * - Flat timing, ``shift``, setup at SS
     - +3,922.1 ps, every register and SRAM clock pin timed
   * - Request bus into the slices
     - +359.1 ps setup at SS, +40.6 ps hold at FF
   * - Return bus out of the slices
     - +254.1 ps setup at SS, +41.8 ps hold at FF
   * - Slice port budgets, the top's use
     - request 297.9 of 320 ps, return 246.1 of 260 ps at SS, no hold past
       the mean edge at FF (*Niesen-BAC slice port budgets*)
   * - Idle power, standard cells
     - 3.874 of 32.678 mW at full load, 11.9% (limit 15%)

Flat timing reads both levels' final netlists and SPEF with all four slices
placed, and is described in *Niesen-BAC flat timing*. The idle figure is the
standard-cell power with no requests and the buckets and timestamp running,
from the workload run on the final netlists with parasitics (*Niesen-BAC idle
power*).

Release 1.2
-----------

Release 1.2 changes the top alone, by one ECO on release 1.1's routed
database (run eco_05). ``make handoff`` hands the ECO'd top over as
``bac_top``. What changes for integration:

* ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``DEQ_ERRORS`` are read/write
  and stop at 0xFFFFFFFF (*Niesen-BAC interface*, section Register port).
  Software clears them with a write of 0.
* ``dec_valid``, ``spill_valid`` and ``reg_ack`` are low from the cycle after
  the first edge that samples ``rst_n`` low, also after power-up or scan
  shift (DR-45). In release 1.1 they could keep their old values for one or
  two cycles after that edge when a clock gate was closed.
* ``SHARED_LIMIT`` and ``CLASS_LIMIT`` reset to 0xFF000 and must not be set
  above it (*Niesen-BAC interface*, section Threshold). In release 1.1 they
  reset to 0xFFFFF, at which a pool filled at full rate wraps its count at
  ``2**20`` cells and admits again (DR-46).
* The shift SDC holds scan enable at the scan flops, so ``clk`` reaches every
  register in ``shift`` (DR-47, see Hand-off views).
* Outline, pins, the clock tree's cells and the scan chains are release
  1.1's; nine flops moved from gated clock leaves to ungated ones, and 13
  hold cells stand at the scan inputs next to them. The LEF is the same
  file. The func SDC gives the same budgets, counted from another register
  (``deq_lane[1].u_lane.slot_data[1]``), the one nearest the ECO'd top's
  mean arrival. The netlist, GDS, SPEF, Liberty views and shift SDC are
  new. The register port's timing, the other registers and
  every port are unchanged.
* The Liberty views give ``clk`` the tree's clock tree paths at every
  corner, with the slice's own tree counted (DR-41); section Clock gives
  them.

Known limits
------------

* The SRAMs are ASAP7 platform abstracts with one typical timing view, which
  timing derates by 10%. Every timing and power figure here is an estimate,
  and the platform has no layout for them.
* Release 1.2 is signed off from one ``make signoff`` on a clean checkout
  of commit a5a0edc with an empty build folder (run eco_06, the release
  run). Every database, final netlist and view that it built has the same
  SHA-256 as in run eco_05 (commit ef75411, the same layout inputs), so the
  figures here, which name eco_05, are that run's too.
  The hand-off views of that run are listed with their SHA-256 in the
  project's hand-off manifest; its GDS and SPEF files differ from eco_05's
  only in their dates.
  Release 1.1 was signed off from one ``make signoff`` on a clean checkout
  (runs slice_17 and top_14).
* The Liberty views of release 1.1 give ``clk`` clock tree paths that leave a
  slice's own tree out wherever a slice ``clk`` pin is the earliest or latest
  sink: every minimum (rising 205.4, 150.2 and 118.2 ps at SS, TT and FF,
  against 422.9, 314.2 and 251.6 ps with the slice's tree) and the TT rising
  maximum (175.0 ps against 376.4 ps). The view writer picks the sinks by
  their whole latency but writes their network latency alone (DR-41). A
  parent that balances against release 1.1's views must add the slice's
  ``max_clock_tree_path`` and ``min_clock_tree_path`` from the slice's view
  of the same corner. Release 1.2's views carry the corrected figures, with a
  note in each view.
* The worst flop clock pin slew is 46.5 ps at TT, within the 60 ps limit, at
  a flop 80 um from the other flops of its leaf (DR-42).
* The slice's Liberty views were written with an ideal ``clk`` slew and
  understate the slice's clock latency by 9.8, 8.1 and 6.6 ps at SS, TT and
  FF against the 29 to 33 ps that the top delivers (DR-44). The top's views
  inherit it wherever a slice ``clk`` pin is their earliest or latest sink:
  at TT the latest clock pin of the flat design is 385.8 ps, against 374.2 ps
  in release 1.2's view.
* The four slice ``clk`` pins arrive 15.4 ps apart at SS, against the plan's
  10 ps (8.7 ps at the tree stage of release 1.1's top, whose tree the ECO
  keeps; the routed wires of ``u_slice1``'s clock
  chain carry more capacitance than the placement estimate on which the tree
  was balanced, and arrive later).
* ``bac_slice`` passed its whole sign-off run (slice_17).
* The result tables of *Niesen-BAC flat timing*, *Niesen-BAC idle power* and
  *Niesen-BAC slice port budgets* are written by ``make doc-tables`` and name
  the run they were made from in their first line.
