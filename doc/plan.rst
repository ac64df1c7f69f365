Niesen-BAC plan
===============

Niesen-BAC is the hybrid buffer admission unit of one packet-processing core.
For every packet that the ingress pipes offer, it decides whether the packet is
stored on chip, spilled to HBM or dropped, and it keeps the per-queue occupancy
that these decisions rest on. We build it as one top level, ``bac_top``, around
four instances of one hardened partition, ``bac_slice``. Each slice owns 1,024
of the 4,096 queues (slice = ``queue[11:10]``). The unit runs on one clock,
``clk``, at 889 ps, and nothing in it is asynchronous.

What is seen at the ports, buses and registers is specified in *Niesen-BAC
interface*. This plan adds the structure behind the ports, the floorplan, the
clocking and power, and the derivation of the main sizes and margins.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - First estimate
     - Synthesized
     - Placed
     - Routed
     - Memories
   * - ``bac_slice``
     - ``u_slice0`` to ``u_slice3``
     - 22,000 each
     - 8,342
     - 9,444
     - 9,963 (slice_14)
     - 8 x ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
   * - ``bac_top``
     - 1
     - 16,000 of its own
     - 23,724
     - 24,779
     - 30,050 (top_09)
     - 4 x ``fakeram7_128x64`` (single port, 16.72 x 21.6 um)

Cell counts are standard cells with ``NUM_CLASSES`` = 4, without macros, taps
and fillers. The synthesized count is that of the frozen RTL. The placed count
is taken after placement repair and the routed count from the final database,
which adds the clock tree, hold buffers and ECO cells, both from the builds of
runs slice_14 and top_09. The top's first synthesis, before the freeze, gave
23,417 cells.

The unit has 69,902 standard cells as routed (4 x 9,963 + 30,050) and 36
SRAMs, against a first estimate of about 104,000 placed cells. Neither level
is padded or cut.

The slice is about a third of its estimate because its state is not held in
logic. The 1,024 records (65,536 bits) sit in the eight record banks, so the
slice's 948 flops are its pipeline and a few counters, and 432 of them hold the
57-bit records in flight between the read, the forwarding and the write-back.
The widest logic is the two SEC-DED (64,57) decoders and encoders and the 16-
and 20-bit occupancy adds, with 1,231 XOR and XNOR cells in synthesis. The top
is above its estimate because of the per-class pool counters with their eight-
delta adders, the register file, the per-class statistics counters and the four
buckets (run record *First synthesis: cell counts and NUM_CLASSES*). From
placement to the final database it grows by another 5,271 cells, 3,758 of them
hold buffers.

Both memories are ASAP7 platform abstracts with one typical timing view (218
ps clock to output, 50 ps setup and hold). Every timing and power figure that
rests on them is therefore an estimate, and timing takes a 10% derate on these
typical-only views. We model both macros ourselves, and the RTL reaches them
only through the wrappers ``bac_sram_1r1w`` and ``bac_sram_sp``. The write mask
of the 1R1W macro is tied to all ones because every write is a whole record.

The sizing parameter is ``NUM_CLASSES`` (4 to 12, planned 8). It sets the
per-class pool counters, free-space and age-limit selects and statistics
counters, and the slice does not depend on it. The first synthesis set it to
4, the value that brings the top's own logic nearest its estimate.

Units
-----

Top (``bac_top``):

* Ingress lanes (4). A two-entry skid buffer per lane, so that ``enq_ready``
  comes from a flop.
* Enqueue steering. The owner slice comes from ``queue[11:10]``. A round-robin
  arbiter per slice issues one enqueue per slice per cycle, and a lane issues
  in order.
* Queue configuration. Bank k of the four single-port SRAMs holds the entries of
  slice k, eight 8-bit entries per 64-bit word at row ``queue[9:3]``. The macro
  has no write mask, so the register port moves whole words through
  ``CFG_DATA_LO`` and ``CFG_DATA_HI``. A register access takes the bank for one
  cycle and displaces the enqueue issue to that slice. A word with a class code
  of ``NUM_CLASSES`` or more is not written.
* Threshold (one per slice). Selects the free space and age exponent of the
  configured class, forms the threshold and attaches the spill permission.
* Dequeue steering. Like enqueue steering, with two additions. A dequeue that
  would read the same bank as the enqueue issued to its slice in that cycle, for
  a different queue, is held once, and in the next cycle the slice's enqueue
  issue is held instead. Dequeues of one queue take effect in acceptance order
  across lanes, lower lane first within a cycle, so a lane holds its head
  dequeue while an older one of the same queue waits in another lane.
* Sweep slots. In the first cycle of every tick whose number is a multiple of
  16, no enqueue or dequeue issues and ``req_sweep`` is sent to every slice.
* Return. Takes the four return buses and sends each decision to its lane
  (``dec_*``), spill marks to the HBM side (``spill_*``) and pool deltas to the
  pool counters. ``rsp_deq_short`` counts into ``DEQ_ERRORS``.
* Pool counters. On-chip cells in use, shared and per class, each updated from
  up to eight deltas a cycle, with the free space registered for the threshold
  units.
* HBM buckets (4). Bucket k serves the spills of slice k with a signed token
  count and a credit count, and ``spill_credit_ready`` tells the HBM side when
  the credits are counted.
* Timestamp. A 32-bit ``now`` counting ticks of ``2**TICK_SHIFT`` cycles. Its
  low 16 bits go to the slices on ``req_now`` and all 32 bits leave on
  ``dec_time``.
* Registers. The 32-bit request/acknowledge port and the register map of the
  interface specification.
* Clock gates. One per slice near the clock root and unit gates inside the top,
  all through ``bac_clock_gate`` (ASAP7 ICG, test enable on SE). The enable of
  every gate comes from a register, and the lane capture registers sit on an
  ungated branch.

Slice (``bac_slice``):

* Request input registers at the ports.
* Bank access. Bank = ``queue[2:0]``, row = ``queue[9:3]``. The enqueue and the
  dequeue read their banks in the same cycle, and a same-queue enqueue and
  dequeue merge into one read and one write.
* ECC check and correction, SEC-DED (64,57), one decoder per lane.
* Update. Forwarding, the merge, the admission decision and the new record. The
  read address is taken at the end of cycle 5 and the write at the end of cycle
  8, so an operation in cycle 7 must see the updates of the three operations
  before it on both lanes (distances 1, 2 and 3, newest first). Distance 3 is a
  read and a write of one address on the same edge, which the 1R1W macro leaves
  undefined. The model returns X there and forwarding covers it.
* ECC encode and write-back, one encoder per lane.
* Initialization. After reset a zero record is written to all 1,024 entries,
  eight banks at once, in 128 cycles. ``rsp_ready`` rises when it is done.
* Age sweep. In a sweep slot the slice reads the next record in turn and, where
  the queue is not empty and its head age has reached ``2**15`` ticks, rewrites
  the head time as ``now - 2**15``.
* Return registers driving ``rsp_*``.

Pipeline and decision latency
-----------------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top
     - Slice
   * - 0
     - request accepted into the lane register
     -
   * - 1
     - steering, configuration SRAM address
     -
   * - 2
     - configuration read, class select
     -
   * - 3
     - threshold, spill permission, request register
     -
   * - 4
     -
     - request bus into the input registers
   * - 5
     -
     - bank address into the SRAMs
   * - 6
     -
     - SRAM read, ECC check and correction
   * - 7
     -
     - forward, merge, add, decide
   * - 8
     -
     - return registers, ECC encode, SRAM write
   * - 9
     - return bus into the top registers
     -
   * - 10
     - decision routed to its lane, ``dec_*`` registers
     -

The ``dec_*`` registers load at the end of cycle 10, so a request accepted at
edge *t* has its decision on the pins in cycle *t* + 11, against the limit of
12. One stage is in reserve for timing. Dequeues pass top stages 1 to 3
as plain registers, so each slice receives its enqueue and dequeue of one
cycle together.

Throughput
----------

With four saturated lanes and queues spread uniformly, the head request of a
lane often waits behind that of another lane for the same slice. This is the
head-of-line blocking of a 4 x 4 input-queued switch, which leaves about 0.65
issues per lane, or 2.6 per cycle. A cycle model of the arbiters gives these
rates:

.. list-table::
   :header-rows: 1

   * - Case
     - Enqueues per cycle
     - Dequeues per cycle
   * - Round-robin, no bank holds
     - 2.62
     - 2.62
   * - With bank holds
     - 2.60
     - 2.40
   * - With bank holds and a sweep slot every 16 cycles
     - 2.44
     - 2.25
   * - Required
     - 1.5
     - 1.5

A sweep slot takes one cycle in 16 ticks, which is one cycle in 16 at the
shortest tick (``TICK_SHIFT`` = 0) and one in 256 at the reset value. Ordering
dequeues of one queue across lanes costs nothing measurable with 4,096 queues.

Clocks, modes and reset
-----------------------

* Modes ``func`` (``clk`` at 889 ps, ``scan_enable`` = 0) and ``shift``
  (``clk`` at 10 ns, ``scan_enable`` = 1). The SDC clock is ``clk`` in both.
* ``rst_n`` is registered in the top, and each slice gets its own registered
  copy. The slice clock gates are held open during reset and initialization.
  The top raises ``enq_ready`` and ``deq_ready`` when every slice has asserted
  ``rsp_ready`` and the configuration banks are cleared.
* Scan is mux-D with ASAP7 SDFH cells. Top chains 0 to 3 hold the top flops,
  and chain 4+k runs through the two chains of slice k. Clock gates take
  ``scan_enable`` on SE.
* The ``shift`` constraints hold ``scan_enable`` at 1 on the SE pins of the
  top's scan flops and on each slice's ``scan_enable`` pin, not on the port.
  OpenSTA passes no rising edge through an ICG whose SE is held at 1, so a
  constant on the port would leave every register and SRAM behind a gate
  without a clock. The port's paths to the gates' SE pins are timed against
  its ``shift`` budget.

The port-visible behaviour of reset, its 16-cycle minimum and the
initialization time are specified in *Niesen-BAC interface*, section Reset and
initialization.

Clock distribution
------------------

The root stands in the strip beside the ``clk`` pin, at the spine. The
four slice gates stand within about 15 um of it. The near slices (``u_slice0``,
``u_slice2``) get delay on their gated clocks so that all four slice ``clk``
pins see one arrival. We build that delay from the same buffer types as the far
route and give it a similar share of wire, so the four arrivals track each
other across corners. The 16 macro clock pins of a slice (``rclk`` and ``wclk``
of eight macros) sit early on its register tree, which gives the flop-driven
macro inputs hold margin and the read path time. Unit gates stand early in the
top tree, so an idle top toggles only the root, the gates, the lane registers,
the timestamp and the buckets.

The four configuration banks' clock pins are aimed 20 ps ahead of the top
flops, for hold at their flop-driven inputs. Their trunks leave the pipeline
tree's delay chain, and that tree comes out later once it is legalized, so in
run top_12 they lead the flops' mean (474.2 ps at SS) by 5.4 to 21.1 ps. That
is enough for the bank paths. Flat timing gives their inputs +17.3 ps of
setup at SS and +8.4 ps of hold at FF, and their outputs +82.5 ps of setup at
SS, so the banks sit within the 30 ps window of the latency table with the
top flops. A branch of their own from the pipeline gate, ahead of its delay
chain, brought the lead to 23.3 to 26.5 ps at the tree stage, but the global
route after it stopped on GRT-0228, and it was taken out again.

The slew at a slice's macro clock pins is set inside the slice, by the channel
buffers that drive each pair of macros four buffers behind the ``clk`` pin.
Timed alone on its final netlist and SPEF, the slice gives them 52.6 to 55.0 ps
at TT for any slew at ``clk`` from 5 to 320 ps, within the 60 ps to which
sign-off holds the flops. The slew that the top delivers at the pin moves the
slice's latency instead, by about 0.3 ps per ps at SS, 0.25 at TT and 0.2 at
FF. The larger figures that the slice's own clock slew check prints (65.5 ps
at TT, 92.3 ps at SS) are read at the channel buffers' outputs, not at a macro
pin.

Latency table
~~~~~~~~~~~~~

Both levels aim at one centre of 460 ps. Skew is the spread of clock arrival
over every flop and macro clock pin of the flat design, at each corner, without
derates.

.. list-table::
   :header-rows: 1

   * - Segment, SS
     - Target
   * - ``clk`` port to each slice ``clk`` pin
     - 210 ps, all four within 10 ps of each other
   * - Slice ``clk`` pin to its flops
     - 250 ps, within 30 ps either way
   * - Slice ``clk`` pin to its macro clock pins
     - 220 to 230 ps, 20 to 30 ps ahead of its flops
   * - ``clk`` port to top flops and configuration SRAM pins
     - 460 ps, within 30 ps either way
   * - All sinks of both levels
     - 420 to 495 ps
   * - Largest insertion
     - 495 ps (limit 595)
   * - Skew over both levels
     - 75 ps (limit 100)

The table meets the limits because every sink falls inside one window. Slice
flops arrive at 205 to 215 ps plus 220 to 280 ps, which is 425 to 495 ps. Slice
macro pins arrive at 425 to 445 ps and top sinks at 430 to 490 ps. No two sinks
differ by more than 495 - 420 = 75 ps, which leaves 25 ps against the skew
limit, and the latest sink leaves 100 ps against the insertion limit. The
window is asymmetric around the centre to make room for the early macro pins.

The slice is hardened once, so its own segment is the same in every placement,
mirrored ones included. Only the top segment differs between the four
instances, and the top balances it at the slice ``clk`` pins.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is timed against the mean clock arrival at the slice's own
flops, as though the register on the top's side took that same edge. The
budgets are kept in the slice's constraints and sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Late (setup)
     - Early (hold)
   * - Inputs (``req_*``, ``rst_n``, ``ecc_inject``)
     - 320 ps
     - 0 ps
   * - Outputs (``rsp_*``)
     - 260 ps
     - -25 ps

Each input is driven by a BUFx4_ASAP7_75t_R, and each output sees 12 fF, which
is the first 67 um of bus wire and the next repeater. In ``shift`` both
directions allow 4,000 ps.

The slice is hardened once and placed R0 in the north row and MX in the south
row. Each pin lies at the same distance from the spine in both orientations
(2.6 to 32.5 um, ``clk`` at 20.2 um), so ``u_slice2`` sees the buses of
``u_slice0`` mirrored about the spine and ``u_slice3`` those of ``u_slice1``,
and the slice's own timing is the same in all four. The placements therefore
reduce to two cases. The near pair faces the strip and is within 163 um of
route of any strip register, and within 241 um of the east pocket. The far
pair faces ``vc``, and the longest bus that the outline allows runs from a
corner of the strip 79 um to the spine, 152 um along it and 39 um along
``vc`` to the last pin, 270 um in all. The budgets are set by that bus at SS:

.. list-table::
   :header-rows: 1

   * - Term (SS)
     - Request bus, input
     - Return bus, output
   * - Top register against the slice's mean edge (latency window)
     - 35 ps late
     - 35 ps early
   * - SDFHx1 clock to output, setup
     - 72 ps
     - 33 ps
   * - 270 um bus, BUFx16f repeaters about 60 um apart
     - 151 ps
     - 151 ps
   * - Sum
     - 258 ps
     - 219 ps
   * - Budget, reserve
     - 320 ps, 62 ps
     - 260 ps, 41 ps

The window is that of the latency table. Top registers arrive at 430 to 490 ps
and slice ``clk`` pins at 205 to 215 ps, and the slice adds 250 ps, so a
slice's mean edge falls at 455 to 465 ps and a top register is at most 35 ps
from it either way. The register figures (71.9 ps clock to output, 23.8 to
32.9 ps setup) and the repeater figure are read on run top_09's flat timing.
The repeaters of the far slice clock branch there take 32.0 and 33.3 ps per
58 um stage at SS, which is 0.56 ps per um.

The early budgets set the least delay that the top must give each bus at FF.
We take the same 35 ps window there, which is pessimistic because every delay
shrinks at FF. On the return bus the top may require a slice output to hold
until 33 ps after the slice's mean edge (25 ps and the 8 ps hold
uncertainty). With a capture register up to 35 ps later than that edge and a
5 ps hold time, the bus must take at least 15 ps, about one BUFx2 (12.0 to
17.9 ps at FF in top_09). On the request bus a top register may launch 35 ps
before the slice's mean edge and SDFHx1 takes 30 ps from clock to output at
FF, so the bus needs at least 5 ps.

The budgets hold in all four placements when the top keeps its registers and
the slice ``clk`` pins inside the latency window, repeats every slice bus about
every 60 um with BUFx16f-class buffers, puts the first repeater within 67 um of
each slice output and gives each bus the least delay above. Run top_09 does
not keep its side of them yet. We read its final netlists and SPEF of both
levels with the flat timing setup and the sign-off derates, and took each
bus's arrival at the first cell behind the slice pin, or its required time at
the slice's output driver, against the slice's mean edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - Input, late at SS (320)
     - Output, late at SS (260)
     - Output, early at FF (-25)
     - Input, early at FF (0)
   * - ``u_slice0`` (R0, near)
     - 362.8 ps
     - 191.1 ps
     - -73.4 ps
     - 27.8 ps
   * - ``u_slice1`` (R0, far)
     - 450.7 ps
     - 306.3 ps
     - -12.2 ps
     - 69.1 ps
   * - ``u_slice2`` (MX, near)
     - 382.3 ps
     - 191.3 ps
     - -60.9 ps
     - 25.1 ps
   * - ``u_slice3`` (MX, far)
     - 448.5 ps
     - 266.3 ps
     - -25.6 ps
     - 49.0 ps

Each timestamp bit of ``req_now`` reaches all four slices on one net, driven
by a single INVx3, BUFx2 or BUFx3 with no repeater, and these bits set the
input figure of every instance. The slice ``clk`` pins arrive at 202.1 to
208.2 ps at SS, inside their window, and the slices' mean edges at 458.2 to
467.2 ps, but the top registers span 425.9 to 501.2 ps, outside the window at
both ends. At FF the return registers are clocked up to 54 ps after the mean
edge of ``u_slice0``. Flat timing still closes on both buses in top_09
(request bus +133.5 ps setup at SS, return bus +7.6 ps hold at FF), because the
top is timed pin by pin against the slice's own timing views, not against the
budgets. In them every request input keeps at least 260 ps beyond its 320 ps
budget at SS, and the return outputs on which the top asks for more than 33 ps
of hold happen to change later than that. A slice ECO that used its own
budget would then break the top.

The top now keeps its side in three ways:

* Each slice takes ``req_now`` from a 16-bit copy of the ``now`` counter of
  its own. Every copy counts on the same tick as ``now`` and resets with it,
  so it equals the low bits of ``now`` in every cycle, and no request bit
  drives more than one slice column. The copies are held at the strip's end
  of the spine during global placement, so that the ungated clock tree stays
  in the strip, and each drives its own repeated net to its slice.
* The top is laid out against budget views of the slice, not its real ones.
  A budget view is the slice's timing model with every request, control and
  return arc set from the budgets, counted from the mean clock arrival at the
  slice's flops behind its ``clk`` pin. Where the slice's own arc is worse
  than its budget, the view keeps the real one, so the top meets both.
  Sign-off, flat timing and the top's own hand-off views use the real models.
* Wires over 60 um are buffered, the repeater distance above.

With a mean edge *E* behind the ``clk`` pin, a period *T* and the top's clock
uncertainty *U* (27 ps setup, 8 ps hold), the view's arcs are set so that the
top's own checks, which subtract *U* again, end on the budget:

.. list-table::
   :header-rows: 1

   * - Arc
     - Value
     - SS (E = 258.35 ps)
     - FF (E = 151.57 ps)
   * - Input setup
     - T - E - 320 - U
     - 283.6 ps
     - 390.4 ps
   * - Input hold
     - E + 0 - U
     - 250.4 ps
     - 143.6 ps
   * - Output delay at 12 fF
     - E + T - 260 - U at SS, E + 25 + U at FF
     - 860.3 ps
     - 184.6 ps
   * - Clock tree path
     - E
     - 258.35 ps
     - 151.57 ps

The output tables keep the slope of the real ones, so a load above 12 fF still
costs time, and an ideal clock places the slice's mean edge on the top's flops
before the tree is built. The mean edges are those of run slice_15 (equal to
slice_16), read by ``flow/bac_top/slice_edge.tcl`` from the slice's final
netlist and SPEF without derates. ``make check-slice-budgets`` measures the
result on the final views of both levels.

Floorplan
---------

Slice
~~~~~

The first estimate was about 110 x 85 um (1.29:1) for 22,000 cells. The slice
synthesizes to 8,342 cells, so the outline was derived again from the placed
area to reach 52% as routed: 95.04 x 73.44 um (1.294:1), core margins of 0.27
um across and 0.54 um upright, and pin channels of 6.856 um, in which global
routing showed no overflow (run records *Slice 08* and *Slice 13*). The
figures below are the first estimate, and the area table gives the routed
slice beside it.

* The eight 1R1W macros stand in a row along the north edge, away from the
  pins. Their signal pins are on M4 along one vertical edge, so only R0, MX, MY
  and R180 are used. They form mirrored pairs (MY, R0) whose pin edges face a
  shared channel.
* Each channel carries the nets of two macros south to the logic, 2 x (64 + 64
  + 7 + 7 + 2) = 288 signal nets, with the write-mask ties kept inside the
  channel. A 9 um channel gives 250 M3 and 187 M5 tracks, so 8 to 10 um is
  enough after the M5 straps.
* The row needs 8 x 8.36 = 66.9 um of macros and four channels. With 9 um
  channels the four pairs take 102.9 um of the 108 um core, and the 5.1 um left
  goes between the pairs, where only pinless edges meet. Channels of 10 um
  would still fit, with 0.37 um between the pairs.
* The logic stands below the macros and in the channels. The signal pins are in
  the lower half of the west edge, ``clk`` among them.

The area follows from the planned cell count. We take 0.11 um² per placed cell,
which assumes about a tenth of the cells are scan flops (0.36 um² each) and the
rest small gates, buffers and taps of about 0.08 um². Utilization is standard
cells, taps and buffers plus macros over the core area, on the routed layout.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - As routed (slice_14)
   * - Standard cells
     - 22,000 x 0.11 um² = 2,420 um²
     - 9,963 cells, 1,298 um² (0.130 um² each)
   * - Taps
     - in the cell figure
     - 44 um²
   * - 8 macros x 8.36 x 33.6 um
     - 2,247 um²
     - 2,247 um²
   * - Total
     - 4,667 um²
     - 3,590 um²
   * - Core
     - 108 x 83 um, 8,964 um²
     - 94.50 x 72.36 um, 6,838 um²
   * - Utilization
     - 52%
     - 52.5%

At 0.10 um² per cell the first estimate would have given 50%, and at 0.15 um²
it would have given 62%. The routed slice has fewer cells than estimated, each
a little larger, and the macros are more than half of its area.

Top
~~~

The die follows the routed slice outline and is 249.26 x 160.92 um (1.549:1),
with an 11.88 um spine and a 12.00 um ``vc`` (run record *Top 08*). The
figures below are the first estimate, made for the first slice outline.

The top is about 277 x 186 um (1.49:1). Across, it holds the strip (45 um,
west core margin included), two slices (2 x 110 um) and the vertical channel
``vc`` (12 um). Top to bottom, it holds two slices (2 x 85 um), the spine
(12 um) and a 2 um margin at the north and south edges. The east column of
slices stands against the east edge of the core.

::

    +--------+----------------+----+----------------+
    | top    | u_slice0 (R0)  |    | u_slice1 (R0)  |
    | strip  |                | vc |                |
    | logic, |pins            |    |pins            |
    | config |----------------+    +----------------+  <- spine, 12 um
    | SRAMs, |pins            |    |pins            |  HBM pins east
    | clock  | u_slice2 (MX)  |    | u_slice3 (MX)  |
    | root   |                |    |                |
    +--------+----------------+----+----------------+
      register and scan pins south

* The slices form a 2 x 2 array, with ``vc`` and the spine both 12 um wide.
* In R0 a slice's pin group sits in the lower half of its west edge. The south
  row is mirrored (MX), so every pin group sits next to the spine.
* ``u_slice0`` and ``u_slice2`` face the strip. ``u_slice1`` and ``u_slice3``
  face ``vc``, and their buses run along it to the spine and west along the
  spine.
* The four configuration SRAMs stand in R0 along the strip's east side, pins
  facing the logic. Banks 0 and 1 are at the north end and banks 2 and 3 at the
  south end, so the east side of the strip stays free next to the spine, where
  the pin groups of the near slices are.
* The strip was sized for the first estimate of 16,000 top cells (1,760 um²
  at 0.11 um²) and the four SRAMs (1,445 um²) on 45 x 182 um, about 39% before
  buffering, leaving room for the lane registers near their pins, the pool
  adders, the clock root and gates and the repeaters of the slice buses. As
  routed in top_09 the top has 30,050 cells on 3,925 um² (0.131 um² each),
  29,103 of them in the strip and the rest in the spine, ``vc`` and the east
  pocket.

Pins
~~~~

The ports of ``bac_top``, counted from *Niesen-BAC interface*, section Ports of
``bac_top``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
   * - Clock, reset
     - west
     - 2
   * - Enqueue
     - west
     - 80
   * - Decision
     - west
     - 156
   * - Dequeue
     - west
     - 148
   * - HBM, with ``spill_credit_ready``
     - east
     - 81
   * - Register
     - south
     - 79
   * - Scan
     - south
     - 17
   * - Total
     -
     - 563

The slice has 91 request bits (``req_enq_*`` 40, ``req_deq_*`` 34,
``req_now`` 16, ``req_sweep`` 1), 57 return bits (``rsp_enq_*`` 41,
``rsp_deq_*`` 13, ``rsp_ecc_*`` 2, ``rsp_ready`` 1) and 9 other pins, 157 in
all, every one on its west edge.

Tracks come from the pitches of the ASAP7 technology LEF (M2 and M3 at 36 nm,
M4 and M5 at 48 nm, M6 and M7 at 64 nm).
Pins on a vertical edge use M4, or M4 and M6 where the span is short, and pins
on a horizontal edge use M5. The ``clk`` pin sits on the west edge at the
spine, beside the clock root.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Tracks
     - Use
   * - Top west, whole edge
     - 386
     - 186 um
     - 3,875 (M4)
     - 10%
   * - Top east, at the spine
     - 81
     - 12 um
     - 437 (M4 and M6)
     - 19%
   * - Top south, under the strip
     - 96
     - 45 um
     - 937 (M5)
     - 10%
   * - Slice west, lower half
     - 157
     - 42.5 um
     - 885 (M4)
     - 18%

Channels
~~~~~~~~

West of ``vc``, the spine carries the buses of ``u_slice1`` and ``u_slice3``
(2 x 157 nets) and the 81 HBM nets, 395 in all. Across its 12 um, M2, M4 and M6
give 333 + 250 + 187 = 770 horizontal tracks, and about 600 remain after the M2
rails and the M6 straps, so the spine is about two thirds full. East of ``vc``
it carries only the HBM nets. The far slices' pin groups sit next to the spine,
so their run along ``vc`` is at most the 42.5 um of the pin group, on 770
vertical tracks (M3, M5 and M7).

Power
-----

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Signals
   * - ``bac_slice``
     - M1 and M2 rails, M5 and M6 straps, M5 straps over the macros' M4 supply
       pins, supply pins on M6
     - M1 to M6
   * - ``bac_top``
     - The same lower grid in the strip and channels. M7 straps 0.544 um wide,
       three every 10.704 um: VSS on each slice column's centre line and VDD
       0.72 um to either side. M8 and M9 straps 2 um wide at 1 um spacing,
       6 um a pair, fed at the feed map
     - M1 to M7

Power estimate
~~~~~~~~~~~~~~

Macros count 3 mW per 1R1W and 2 mW per single-port SRAM. For the standard
cells we assume 1 uW per placed cell at full load until the workload run gives
a figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Macros
     - Cells
     - Total
     - Area
     - Density
   * - One slice
     - 24 mW
     - 22 mW
     - 46 mW
     - 0.0094 mm²
     - 4.9 W/mm²
   * - Top logic
     - 8 mW
     - 16 mW
     - 24 mW
     - 0.0084 mm² (strip)
     - 2.9 W/mm²
   * - Unit
     - 104 mW
     - 104 mW
     - about 210 mW
     - about 0.05 mm²
     - about 4.2 W/mm²

IR split
~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, because a
slice cell sees the drop of the top grid to the slice M6 pins plus the drop of
the slice grid below them. The slice measured 0.38% on its own grid
(slice_13), so the split is 0.5% for the slice and 2.5% for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured or predicted
   * - ``bac_slice``
     - 0.5%
     - 0.378% VSS, 0.348% VDD (slice_13)
   * - ``bac_top``
     - 2.5%
     - 1.71% VSS, 1.55% VDD (top_10)
   * - Sum
     - 3.0%
     - 2.09%

Top grid
~~~~~~~~

The top draws 269 mW at 0.7 V, 384 mA a rail, and 257 mW of it is in the four
slices and the configuration banks (top_09). Sign-off draws each slice's
current, about 87 mA a rail, at the slice's centre line, from each of its nine
M6 supply pins of that rail. A pin is 0.288 um wide at 0.38 ohm a square, so
every micron along it between the centre line and a via costs 1.3 ohm, or
about 13 mV (1.8%) at 9.7 mA. In top_09 the nearest M7 straps stood 4.1 and
6.7 um from the centre line, and the drop reached 7.72% (VSS) and 7.08%
(VDD). With M6 at zero resistance it fell to 1.69%, so the pins carried
6 points of it.

The M7 straps therefore follow the slices. A VSS strap stands on each slice
column's centre line and a VDD strap 0.72 um to either side. The pitch of
10.704 um divides the 107.04 um between the two columns' centre lines. Closer
VDD straps (0.64 um) were dropped by the grid generator. M8 and M9 carry no
signals, so they are as wide as the kit allows (2 um, M8's maximum) at the
1 um spacing of wide metal, which covers two thirds of each layer.

Before the run we solved the new grid on the placement and powers of top_09,
with the solver and resistances that sign-off uses (0.401 ohm a square on M7
to M9). Setting one layer's resistance to zero at a time gives the share of
each layer in the worst VSS drop.

.. list-table::
   :header-rows: 1

   * - Layer zeroed
     - Worst VSS drop
     - Share
   * - none
     - 1.71%
     -
   * - M6 (slice pins and top straps)
     - 0.70%
     - 1.01 points
   * - M8
     - 0.73%
     - 0.98 points
   * - V6 to V8
     - 1.17%
     - 0.54 points
   * - M9
     - 1.35%
     - 0.36 points
   * - M7
     - 1.41%
     - 0.30 points
   * - M1 to M5 and their vias
     - 1.68%
     - 0.03 points

The shares overlap, so they do not add up. The worst points are the slice
centres. The worst standard cell drops 0.8%, at the spine. Sign-off measured
1.71% (VSS) and 1.55% (VDD) on the layout of top_10.

Feed map
~~~~~~~~

Bumps stand on a 40 um lattice for each rail, centred on the core, with the
VSS lattice offset by 20 um in both directions. Each 16 um pad feeds every M9
strap of its net that lies under it, two or three straps, at three points
6 um apart. On the present die this gives 180 VDD and 154 VSS points. Every
spot of the core lies within 28 um (half the lattice diagonal) of a point of
each rail. The power grid stage derives the map from the built straps and
stops if the sign-off configuration holds another one.

The slice needs no feed map, because it is fed over its M6 supply pins.

Threshold arithmetic
--------------------

The rule is specified in *Niesen-BAC interface*, section Threshold. With ``F``
the free space (at most 0xFF000 cells, the largest legal limit) and ``E`` the threshold exponent,
the threshold unit computes::

    T = min(4095, F >> (E + 1))

so below the cap of 4095, ``16 * T`` is ``F * 2**(3 - E)`` truncated toward zero
to a multiple of 16.
The scale runs from 8 (``E`` = 0) through 1 (``E`` = 3) to 1/4096 (``E`` = 15)
of the free space, and the datapath is a 20-bit shifter and a 12-bit saturation
in cycle 3.

The shift replaces the ``E + 1`` low bits of ``F`` by zeros. Replacing the
*p* low-order bits of a word by zeros costs between 0 and ``2**p - 1`` units of
the word, always toward a smaller value (M. L. Chang and S. Hauck, *Variable
Precision Analysis for FPGA Synthesis*, section II.B, Models and Methodology).
Scaled by ``2**(3 - E)``, the error is at most ``16 - 2**(3 - E)`` cells, which
is below 16. Occupancies and lengths are whole cells, so the largest occupancy
admitted is at most 15 cells below the exact threshold and never above it. The
error only makes the unit admit less.

The saturation at 4095 caps the admitted occupancy at 65,520 cells, which keeps
the 16-bit on-chip occupancy from wrapping.

Pool reserve
------------

We count the lag from a decision that leaves on ``dec_*`` in cycle D, its own
cycle 11 in the pipeline table:

* Return capture: its return enters the top registers at the end of cycle 9.
* Deltas: the pool deltas are registered at the end of cycle 10, beside the
  ``dec_*`` registers.
* Used count and room: both are registered at the end of cycle D.
* Free space: the smaller of class and shared room is registered at the end
  of cycle D + 1, so the free space holds the decision from cycle D + 2.
* Cycle 2 of the threshold: an enqueue selects its class's free space in its
  own cycle 2, which is 9 cycles before its decision leaves.

An enqueue whose decision leaves in cycle D' therefore sees every decision
with D + 2 <= D' - 9, that is, every decision that left 11 or more cycles
before its own. The decisions of the 11 cycles up to and including its own are
unseen, in all four slices. Each slice decides one enqueue a cycle, of up to 63
cells, and admission does not stop well before the free space runs out: with
exponent 0 a 63-cell packet is still stored with 8 cells free. Up to
4 x 11 x 63 = 2,772 cells can therefore be admitted beyond the free space. The
bound holds for the shared pool and for each class, because a class never holds
cells that its own limit did not admit. Software keeps 2,772 cells in reserve
below the real buffer size when it sets ``SHARED_LIMIT`` and ``CLASS_LIMIT``.
Dequeue deltas that arrive late only make the free space look smaller, so they
need no reserve.

The used counts are 20 bits wide. A count can stand up to the reserve above
its limit, so the limits are bounded to 0xFF000 (1,044,480 cells), and they
reset to that value. The largest count, 1,044,480 + 2,772 = 1,047,252 cells,
stays 1,324 cells below ``2**20``, so no count wraps at any legal limit.

HBM buckets
-----------

The bucket rules are specified in *Niesen-BAC interface*, section HBM buckets.
Its units and widths work out as follows.

* ``TOKENS`` counts 1/256 cell, which is one byte. ``RATE`` is therefore bytes
  per cycle. One unit is 1.125 GB/s at 889 ps, and a channel with 32 GB/s of
  write bandwidth gets ``RATE`` = 28 (31.5 GB/s).
* Permission needs ``TOKENS`` > 0, and a slice issues one enqueue a cycle, so
  ``TOKENS`` falls at most to 1 - 256 x 63 = -16,127 before refills and refunds
  raise it.
* The cap ``256 * DEPTH`` fits the 24-bit signed count, whose largest value
  is 8,388,607, for ``BUCKET_DEPTH`` up to 32,767 cells. Above that the
  ``2**23 - 1`` term caps the count.
* Permission needs ``CREDITS`` of at least the length, so the count never goes
  below zero and spilled cells never exceed the credits returned. A permission
  given in cycle 3 is refunded about seven cycles later if the packet is not
  spilled, so requests in flight hold at most about 8 x 63 = 504 cells of the
  credits of a channel.
* ``CREDITS`` saturates at 65,535 cells, so a channel's HBM write queue larger
  than that would lose pulses, which only makes spilling more cautious.
* One pulse a cycle is one cell per cycle, 288 GB/s, so the credit return never
  limits a channel.

Changes made by the interface specification
-------------------------------------------

*Niesen-BAC interface* was written after the first version of this plan and
changes it in these points. The cases that called for them are in *Design
review*.

* ``dec_time`` and ``now`` are 32 bits wide. The timestamps of packets behind
  the head are kept outside the unit and would wrap after ``2**16`` ticks, which
  the sweep cannot reach. With 32 bits the egress can clamp an old head time to
  ``now - 2**15`` before it returns it.
* ``spill_credit_ready`` was added for the credit restart after a reset of the
  unit alone. Without it the credit count restarts at zero while an empty HBM
  write queue never sends another pulse, so spilling would stop for good.
* The top reserves a sweep slot in every 16 ticks and marks it with
  ``req_sweep``, which makes the request bus 91 bits. The first plan swept only
  in cycles without an enqueue, which steady traffic to one slice never leaves.
* ``rsp_ready`` and ``rsp_deq_short`` were added to the return bus, which makes
  it 57 bits. ``rsp_ready`` spares the top a model of the slice's initialization
  time, and ``rsp_deq_short`` feeds ``DEQ_ERRORS``.
* Dequeues of one queue take effect in acceptance order across lanes. Out of
  order, a dequeue could leave the older head time behind and wrongly spill the
  next packet. When the scheduler knows of no next packet it sends the current
  ``dec_time``, so a dequeue of the last known packet never sets a stale head
  time.
* On-chip admission is refused while the record's class differs from the
  configured one, and the record adopts the configured class once its on-chip
  occupancy is zero. Before this, the threshold was formed from the new class's
  free space while the slice still charged the old class, which could exceed its
  limit by far more than the 2,772-cell reserve.

RTL freeze
----------

The RTL of both levels is frozen at commit 6642c5d. The last change before the
freeze took the lanes' clock-enable term off the late pin paths, after the
placed top missed setup on ``rst_n`` to ``u_clocking.pipe_enable`` (run top_08).
A later RTL change needs a reason from a report, a review or a failing test,
which its commit message and a record in ``runs/`` give.

Error counter ECO
-----------------

Release 1.2 makes ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``DEQ_ERRORS``
writable and saturating (*Niesen-BAC interface*, section Register port), and
repairs the reset entry and the pool limits, as one ECO on release 1.1's
routed top. The frozen RTL, bench, constraints and flow
scripts stay as they are, and ``make`` rebuilds the frozen top from them. The
RTL and bench changes are the patches in ``eco/``, which ``make eco-sources``
applies to a copy. The slice, the top's ports and its clock tree cells do not
change, and nine sinks move from gated leaves to ungated ones.

The counters stay on the pool clock. After a request is sampled at edge *s*,
the register clock runs from *s* + 2, ``DECODE`` writes the other registers at
*s* + 3, and the pool clock's gate, which follows ``register_busy``, lets its
first edge through at *s* + 4. A counter write at *s* + 3 would be lost on a
parked unit. The counters therefore take the write at the edge that ends the
``reg_ack`` cycle, *s* + 4, decoded from ``reg_ack``, ``write_q`` and
``address_q``, which hold until the port is idle again. A write wins over the
events counted at the same edge.

The edit works on the synthesized next value of each counter flop and leaves
the adders as they are:

* Each counter bit's ``D`` net is cut and passed through one OA22,
  ``(write_n | data) & (next | take)``, where ``take`` is a write or a carry
  out of bit 31. The OA22 is SLVT, because the upper bits' sums arrive at the
  end of the counter's SLVT carry chain with 34 ps to spare in run top_14.
* The carry out is found from the flops in parallel with the adder: bits 31
  to 3 all set (five OR5 and an OR4 on the inverted outputs) and a carry out
  of bits 2 to 0 plus the events (an OR2 and two majority gates). A first
  trial took the carry from the sum's bit 31 instead and missed setup by
  355 ps (record ``eco_01_carry_from_sum``).
* The write data come inverted from the ``wdata_q`` flops (``QN``), so 32
  inverters serve all three counters.
* The write decode takes seven cells shared by the counters. Each counter
  has its write NAND, the carry logic and the ``take`` NAND, and one BUFx8
  each for its write and ``take`` nets, which reach all 32 bits.

That makes 96 + 32 + 7 + 3 x 16 = 183 cells for the counters. The two
repairs add these:

* Reset entry. ``dec_valid``, ``spill_valid`` and ``reg_ack`` clear on the
  ``rst_n`` pin, but their flops ran on the return and register gates, whose
  registered enables open in reset only one edge after the pin. These nine
  flops now run on the ungated clock, each moved to the ungated leaf whose
  buffer is nearest to it (2 to 10 um away), and add no cell in the edit.
  Their inputs are low whenever the gates are closed in operation. They share
  only the clock root with their scan neighbours on the gated trees, so the
  derates of both branches count in full on the scan paths between them;
  the repair round puts a hold cell at each of those scan inputs that lies
  within its hold margin (13 in run eco_05). Opening the gates on the pin
  instead does not meet timing: the gates sit at the root and latch their
  enable about 25 ps after the source edge at SS, while ``rst_n`` may arrive
  444 ps after the mean flop edge, about 950 ps.
* Pool limits. Bits 11:0 of the shared limit and the four class limits reset
  to 0 instead of 1 (0xFF000, section Pool reserve). Each of these 60 flops'
  ``D`` passes through an AND2 with the core reset, active low from one
  inverter per limit: 65 cells.

That makes 183 + 65 = 248 cells, and none is removed. The nets whose pins
change are, for the counters, the 96 cut ``D`` nets and the 96 new ones, 32
inverted and 32 true write data nets, the 13 flop outputs of the decode (ten
address bits, ``reg_ack``, ``write_q`` and the core reset), 7 decode nets,
and for each counter 16 nets of its own cells, its 32 flop outputs, its 3
event outputs and its copy of the core reset, about 430. The repairs add the
60 cut ``D`` nets and 60 new ones, 5 inverter outputs and the reset copies
that feed them, and the gated and ungated clock leaves that lose or gain one
of the nine flops, about 145 more. The frozen top's ECO rounds cleared 25 to
28 neighbouring nets for each new or moved cell (2,356 for 93 cells and 772
for 28 in run top_14), so the 248 cells can clear about 7,000. The goals in ``signoff/bac_top_eco.toml`` are therefore:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``
     - 310 or fewer
     - 248 cells of the change, and a quarter as many again for repair
   * - ``cells_removed``
     - 0
     - the change only adds cells
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``nets_rerouted``
     - 7,600 or fewer
     - 575 nets of the change and about 28 neighbours for each new cell

Repair after the edit adds buffers and sizes only the change's own cells,
and swaps start cells only to their Vt twins, which keep their footprint. The
last round is the Vt swap, which keeps every wire.

Sign-off names
--------------

* Levels ``bac_slice`` and ``bac_top``, configured in
  ``signoff/bac_slice.toml`` and ``signoff/bac_top.toml``, each including its
  locked limits file. The ECO'd top of release 1.2 is ``bac_top_eco``
  (``signoff/bac_top_eco.toml``), whose locked limits equal ``bac_top``'s.
* Modes ``func`` and ``shift``, clock ``clk``, port prefixes as in the
  interface specification.
* The workload run of the top testbench prints ``FIGURE decisions_per_cycle``
  and ``FIGURE dequeues_per_cycle``.
* Our own scripts cover the scan shift through every chain, the four-state
  reset simulation, flat timing over both levels, the top's use of the slice
  port budgets, insertion delay and skew, hold-buffer area, SLVT share, idle
  against full-load power, utilization, and the floorplan and scan
  conformance check in CI.

Risks
-----

* The clock. Four slices at different distances share one latency window, and
  the top flops must land within the window of the slices at every corner.
* Hold on the request and return buses and at the 640 flop-driven macro inputs
  of each slice (50 ps hold at every corner), within 10% of cell area for hold
  buffers. The early macro clock and the platform's hold cells (HB*, which its
  don't-use list bars by default) are the planned means.
* The SRAM read and ECC correction in cycle 6 (about 740 of 750 ps available
  with RVT cells), and the forwarded select and 16-bit add in cycle 7.
* IR drop at over 4 W/mm².
* Spine congestion at about two thirds of its tracks.
