Niesen-BAC interface
====================

Niesen-BAC decides, for every packet that the ingress pipes offer, whether the
packet is stored on chip, spilled to HBM or dropped, and it keeps the per-queue
state that these decisions rest on. This note gives everything that is seen at
the ports and registers of ``bac_top`` and at the buses of ``bac_slice``. It is
written to verify from. Sizes, floorplan and clocking are in the plan.

Conventions
-----------

* One clock, ``clk``, rising edge. Every port is sampled and driven on that edge.
* Cycle numbers count clock cycles. "Cycle *t*" is the interval that ends with
  edge *t*; a transfer "in cycle *t*" is one whose valid and ready are both high
  at edge *t*.
* Lane *i* of a bus occupies bits ``[W*i+W-1 : W*i]`` of that bus, where W is the
  field's width.
* A queue ID is 12 bits. Its slice is ``queue[11:10]``, its bank ``queue[2:0]``
  and its row ``queue[9:3]``.
* Lengths and occupancies count 256-byte cells.
* ``NUM_CLASSES`` is a parameter of ``bac_top`` (4 to 12, default 4, as set by the first synthesis).
* Ticks count time. One tick is ``2**TICK_SHIFT`` cycles (register ``CONTROL``).

Ports of ``bac_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``enq_valid``
     - in
     - 4
     - Enqueue request, one bit per ingress lane
   * - ``enq_queue``
     - in
     - 4 x 12
     - Queue ID
   * - ``enq_length``
     - in
     - 4 x 6
     - Packet length in cells (0 to 63)
   * - ``enq_ready``
     - out
     - 4
     - Lane can take an enqueue; driven from a flop
   * - ``dec_valid``
     - out
     - 4
     - A decision for the lane's oldest outstanding enqueue
   * - ``dec_action``
     - out
     - 4 x 2
     - 0 drop, 1 on chip, 2 spill (3 is never driven)
   * - ``dec_queue``
     - out
     - 4 x 12
     - Queue ID of the decision
   * - ``dec_depth``
     - out
     - 4 x 16
     - The queue's on-chip occupancy after the decision
   * - ``dec_time``
     - out
     - 32
     - Timestamp of the decisions leaving in this cycle; runs in every cycle
   * - ``deq_valid``
     - in
     - 4
     - Dequeue update, one bit per egress lane
   * - ``deq_queue``
     - in
     - 4 x 12
     - Queue ID
   * - ``deq_length``
     - in
     - 4 x 6
     - Cells leaving the queue
   * - ``deq_source``
     - in
     - 4
     - 0 the cells leave on-chip storage, 1 they leave HBM
   * - ``deq_head_time``
     - in
     - 4 x 16
     - Timestamp of the queue's next packet (low 16 bits of ``dec_time``)
   * - ``deq_ready``
     - out
     - 4
     - Lane can take a dequeue; driven from a flop
   * - ``hbm_credit``
     - in
     - 4
     - One cell of HBM write-queue space freed on channel k
   * - ``spill_valid``
     - out
     - 4
     - A spilled packet for HBM channel k (slice k)
   * - ``spill_queue``
     - out
     - 4 x 12
     - Queue ID of the spill
   * - ``spill_length``
     - out
     - 4 x 6
     - Length of the spill
   * - ``spill_credit_ready``
     - out
     - 1
     - The unit counts ``hbm_credit`` pulses
   * - ``reg_req``
     - in
     - 1
     - Register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 12
     - Byte address, 4-byte aligned (bits 1:0 are ignored)
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - One-cycle pulse that ends the access and qualifies ``reg_rdata``
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid with ``reg_ack`` (0 after a write)
   * - ``scan_enable``
     - in
     - 1
     - Scan shift; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Every input is registered before it is used, except ``rst_n``, which also
gates the capture of port transfers (see Reset), and ``scan_enable``, which
reaches flop and clock-gate test pins. Every output is driven from a flop.

Enqueue and decision
--------------------

Normal operation
~~~~~~~~~~~~~~~~

An enqueue is accepted in a cycle in which ``enq_valid[i]`` and
``enq_ready[i]`` are both high. Each lane holds up to two accepted requests and
issues them in order. For every accepted enqueue, exactly one decision leaves
on the same lane, and a lane's decisions leave in the order of its enqueues.
``dec_valid[i]`` is high for one cycle per decision. ``dec_queue`` repeats the
request's queue ID.

An enqueue accepted in cycle *t* whose lane had issued every earlier request by
cycle *t* (a request issues 10 cycles before its decision leaves) and whose slice
was free leaves its decision in cycle *t* + 11. With contention it waits in its lane
first. Each slice serves the lanes in round-robin order, so a lane whose head
waits for a slice issues within four of that slice's issue cycles. The lane
that each slice serves first after reset is free. A sweep slot is a cycle of
the slice request bus, so an uncontended enqueue accepted in cycle *t* leaves
in cycle *t* + 12 when cycle *t* + 4 is a sweep slot, and in *t* + 11
otherwise. It never leaves later than cycle *t* + 12 when the lane had issued every
earlier request by cycle *t* and no other lane, dequeue hold, register access or sweep slot competed for its
slice.

The decision uses the queue's record (below), the request's class and threshold
exponent from the queue configuration, and the threshold and spill permission
described under Threshold and HBM buckets. With ``R`` the record as left by every
earlier operation on the queue, ``L`` the length and ``C`` the configured class:

1. If ``R.onchip`` is 0, the record takes class ``C`` (``R.class = C``).
2. The queue is empty when ``R.onchip`` and ``R.hbm`` are both 0.
3. The head age is ``(now - R.head) mod 2**16``, taken as ``2**15`` when it is
   ``2**15`` or more. ``now`` here is the low 16 bits of ``dec_time`` of the
   decision's cycle.
4. The packet is stored on chip when all of these hold: ``R.spill`` is 0,
   ``R.class`` equals ``C``, ``R.onchip + L <= 16 * T`` (T the threshold), and
   the queue is empty or the head age is below ``2**A`` (A the class's age
   exponent).
5. Otherwise it is spilled when the spill permission is set and
   ``R.hbm + L <= 2**20 - 1``. A spill sets ``R.spill``.
6. Otherwise it is dropped, and the record is unchanged apart from step 1.
7. A stored or spilled packet adds ``L`` to ``R.onchip`` or ``R.hbm``. If the
   queue was empty, ``R.head`` becomes ``now``.

``dec_depth`` is ``R.onchip`` after the decision. A packet of length 0 follows
the same rules. Step 1 moves a queue to a new class only when none of its cells
are charged to the old one. While a queue holds on-chip cells under another
class, its packets are spilled or dropped, so a class never holds cells that
its own limit did not admit.

Dequeue
-------

A dequeue is accepted in a cycle in which ``deq_valid[i]`` and ``deq_ready[i]``
are both high. Each lane holds up to two. It has no response at the ports. With
``S`` the source (on-chip or HBM occupancy):

1. The applied length is the smaller of ``deq_length`` and ``R.S``, and ``R.S``
   falls by it. If the applied length is smaller than ``deq_length``, the
   counter ``DEQ_ERRORS`` rises by one.
2. ``R.head`` becomes ``deq_head_time``.
3. If ``R.hbm`` is 0 afterwards, ``R.spill`` is cleared.
4. An on-chip dequeue returns the applied length to the pool of ``R.class``.

The egress scheduler sends as ``deq_head_time`` the low 16 bits of the
``dec_time`` with which it stored the queue's next packet. For a packet stored
more than ``2**15`` ticks ago it sends ``dec_time - 2**15`` of the current
cycle, and when it knows of no next packet it sends the current ``dec_time``.
For a packet stored before a reset of the unit alone it sends the current
``dec_time``.
``dec_time`` is 32 bits wide, so the egress can tell a packet's true age however
long the queue is paused.

Dequeues of one queue take effect in the order in which they were accepted,
across all four lanes. Two accepted in the same cycle take effect lower lane
first. A lane holds a dequeue at its head while an older dequeue of the same
queue waits in another lane.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Enqueues of one queue on one lane
     - Take effect in order
   * - Enqueues of one queue on different lanes
     - Order is free. They take effect in the order in which their decisions
       leave on ``dec_*``
   * - Dequeues of one queue, any lanes
     - Acceptance order, lower lane first within a cycle
   * - An enqueue and a dequeue of one queue accepted within 16 cycles of
       each other
     - Order is free. If both reach the slice in the same cycle, the dequeue
       takes effect first. Both reach it in the same cycle when they are
       accepted in the same cycle on empty lanes and nothing else competes.
       A dequeue accepted in or after the cycle in which the enqueue's
       decision left takes effect after the enqueue
   * - Operations on one queue 1 to 4 cycles apart in the slice
     - Each sees every earlier update; no update is lost
   * - An enqueue and a dequeue of different queues in one bank, one slice,
       one cycle
     - The dequeue is held one cycle; in the next cycle that slice's enqueue
       issue is held instead, so the dequeue issues within two cycles
   * - A register access to configuration bank k and enqueues to slice k
     - The access takes the bank for one cycle and no enqueue issues to slice k
       in the cycle whose configuration read it displaces. Enqueues accepted
       after the access's ``reg_ack`` see the new entry; enqueues accepted
       in or before the ``reg_ack`` cycle may see either
   * - Eight pool deltas on one counter in one cycle
     - All are applied in that cycle
   * - A bucket debit, refund, refill and credit pulse in one cycle
     - All are applied together, as in HBM buckets
   * - ECC error injection against a write
     - A record written while the injection bit is set is stored corrupted
   * - The age sweep against traffic
     - The sweep has its own slots, in which no enqueue or dequeue issues; it
       sees and is seen by every update like any other operation

Queue record
------------

Each slice keeps 1,024 records, one per queue, as 64-bit SEC-DED words.

.. list-table::
   :header-rows: 1

   * - Field
     - Data bits
     - Meaning
   * - ``onchip``
     - 15:0
     - On-chip occupancy in cells
   * - ``hbm``
     - 35:16
     - HBM occupancy in cells
   * - ``head``
     - 51:36
     - Timestamp of the head packet, low 16 bits
   * - ``spill``
     - 52
     - Spill state: later packets go to HBM until ``hbm`` is 0
   * - ``class``
     - 56:53
     - Class that the queue's on-chip cells are charged to

Check bits 63:57 form a (64,57) Hsiao code; any single-bit error is corrected
and any double-bit error is detected. Every operation that reads a record
writes it back, corrected. An uncorrectable record is used as read (data bits
as stored), counted, and written back with new check bits over that data, so
one damage is counted once. Its occupancy and the pool counts can then
disagree until a reset of the unit alone.

After reset every record is zero, which is a valid code word.

Threshold
---------

Free space is ``max(0, SHARED_LIMIT - SHARED_USED)`` for the shared pool and
``max(0, CLASS_LIMIT[c] - CLASS_USED[c])`` for class c. With ``F`` the smaller
of the two for the request's configured class and ``E`` the entry's threshold
exponent (0 to 15), the threshold in 16-cell units is::

    T = min(4095, F >> (E + 1))

so that below the cap of 4095, ``16 * T`` is ``F * 2**(3-E)`` truncated toward
zero to a multiple of 16. It is less than 16 cells below the exact value (at most 15 whole cells of
occupancy) and never above it.

The pool counters follow decisions with a delay. The free space that an
enqueue uses includes the delta of every decision that left on ``dec_*`` 11 or
more cycles before the enqueue's own decision, and of no later one, and of every
dequeue accepted at least 32 cycles before the enqueue was accepted. Up to
4 x 11 x 63 = 2,772 cells can therefore be admitted beyond the free space,
which software must keep in reserve below the real buffer size when it sets
the limits. The pool counts are 20 bits wide, so a limit must not exceed
0xFF000, the reset value, which keeps a count with the reserve above its limit
below 2**20. With a larger limit a count can wrap, and the pool then admits
as if it were nearly empty.

HBM buckets
-----------

HBM channel k takes the spills of slice k. Its bucket has a signed token count
``TOKENS`` (24 bits, in 1/256 cell) and a credit count ``CREDITS`` (16 bits, in
cells). The spill permission of an enqueue to slice k is set when ``TOKENS > 0``
and ``CREDITS >= L``. When it is set, both are debited by the length at once
(``TOKENS`` by ``256 * L``), and they are refunded when the decision is anything
but a spill. In each cycle::

    TOKENS  = min(TOKENS + RATE + 256 * refund - 256 * debit, 256 * DEPTH, 2**23 - 1)
    CREDITS = min(CREDITS + pulse + refund - debit, 65535)

where ``pulse`` is 1 when ``hbm_credit[k]`` is high and ``spill_credit_ready`` is
high. Requests in flight can therefore never overdraw the HBM write queue. The
permission of an enqueue whose decision leaves in cycle D is formed from the
counts in cycle D - 8 and debits them at the end of that cycle, so the next
request to the slice sees the debit. A refund is in the counts from the edge
that ends cycle D, and a pulse sampled at edge p from edge p + 2. A new
``BUCKET_DEPTH`` caps the counts from the edge that ends the write's ``reg_ack``
cycle, and a new ``BUCKET_RATE`` refills from the edge after it. The HBM write
queue of a channel must not exceed 65,535 cells.

``spill_credit_ready`` is low during reset and initialization and high after.
The HBM side drops its own credit state while it is low, and when it rises
sends one pulse for every cell of write-queue space that is free at that time,
and one for every cell freed later. Pulses while it is low are ignored.

Spills
------

A spilled packet appears on ``spill_valid[k]``, ``spill_queue`` and
``spill_length`` of channel k in the same cycle as its decision on ``dec_*``.
There is no ready; the credits guarantee space.

Timestamp and age sweep
-----------------------

``now`` is a 32-bit count of ticks from reset. ``dec_time`` gives, in every
cycle, the ``now`` that the slices used for the decisions leaving in that
cycle. It advances in every cycle with or without decisions, by 1 at most.

The first cycle of every tick whose number is a multiple of 16 is a sweep slot:
no enqueue or dequeue is issued to any slice, and each slice instead reads one
record, visiting all 1,024 in turn. If the record's queue is not empty and its
head age has reached ``2**15``, the head time is rewritten as ``now - 2**15``.
Every record is visited within ``2**14`` ticks, so a stored head age never
exceeds ``2**15 + 2**14`` and never wraps.

Queue configuration
-------------------

Four 128 x 64 single-port banks, bank k for the queues of slice k, hold eight
8-bit entries per word at row ``queue[9:3]``, entry ``queue[2:0]`` in bits
``[8*e+7 : 8*e]``. An entry holds the class in bits 3:0 and the threshold
exponent in bits 7:4. After initialization every entry is 0 (class 0, exponent 0).

Software reads and writes whole words through ``CFG_INDEX``, ``CFG_DATA_LO``,
``CFG_DATA_HI`` and ``CFG_COMMAND``. A write whose word holds any class code of
``NUM_CLASSES`` or more is not performed, and ``CFG_COMMAND`` reads back with
bit 8 set until the next read command or accepted write.

Register port
-------------

An access starts when ``reg_req`` is high, and the address, write flag and write
data are held until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high
for exactly one cycle per access, 2 to 8 cycles after the access starts, except
that a ``CFG_COMMAND`` access during initialization is acknowledged only after
it ends. In the cycle after ``reg_ack``, ``reg_req`` may stay high for a new
access. Unmapped addresses and reserved bits read 0, and writes to them are
ignored. Registers of a class of
``NUM_CLASSES`` or more read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42414301
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x104
     - [3:0] ``TICK_SHIFT``; [8] ``PARK_ENABLE``, lets idle units stop their clocks
   * - 0x008
     - ``STATUS``
     - RO
     - ``NUM_CLASSES << 8`` (0x400 with 4 classes)
     - [0] initialization done; [11:8] ``NUM_CLASSES``
   * - 0x00C
     - ``ECC_INJECT``
     - RW
     - 0
     - [3:0] single-bit injection per slice (data bit 0 inverted); [7:4]
       double-bit injection per slice (data bits 0 and 1 inverted). Double wins
   * - 0x010
     - ``TIME``
     - RO
     - 0
     - ``now``
   * - 0x014
     - ``ECC_CORRECTED``
     - RW
     - 0
     - Slice cycles with a corrected record read, all slices, stops at 0xFFFFFFFF
   * - 0x018
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - Slice cycles with an uncorrectable record read, all slices, stops at 0xFFFFFFFF
   * - 0x01C
     - ``DEQ_ERRORS``
     - RW
     - 0
     - Dequeues longer than the occupancy, stops at 0xFFFFFFFF
   * - 0x020
     - ``CFG_INDEX``
     - RW
     - 0
     - [6:0] row; [8:7] bank
   * - 0x024
     - ``CFG_DATA_LO``
     - RW
     - 0
     - Word bits 31:0
   * - 0x028
     - ``CFG_DATA_HI``
     - RW
     - 0
     - Word bits 63:32
   * - 0x02C
     - ``CFG_COMMAND``
     - RW
     - 0
     - Write 1 (the whole 32-bit value): read the row into the data
       registers. Write 2: write the data registers to the row. Any other
       value does nothing, also one whose low bits are 1 or 2. Reads [8]
       last write rejected, other bits 0
   * - 0x030
     - ``SHARED_LIMIT``
     - RW
     - 0xFF000
     - [19:0] shared pool size in cells, at most 0xFF000
   * - 0x034
     - ``SHARED_USED``
     - RO
     - 0
     - [19:0] on-chip cells in use
   * - 0x100 + 16c
     - ``CLASS_LIMIT[c]``
     - RW
     - 0xFF000
     - [19:0] class pool size, at most 0xFF000
   * - 0x104 + 16c
     - ``CLASS_USED[c]``
     - RO
     - 0
     - [19:0] on-chip cells of class c
   * - 0x108 + 16c
     - ``CLASS_AGE_EXP[c]``
     - RW
     - 15
     - [3:0] age exponent A
   * - 0x200 + 8c
     - ``CLASS_DROPS[c]``
     - RO
     - 0
     - Drops charged to class c, wraps
   * - 0x204 + 8c
     - ``CLASS_SPILLS[c]``
     - RO
     - 0
     - Spills charged to class c, wraps
   * - 0x300 + 16k
     - ``BUCKET_RATE[k]``
     - RW
     - 0
     - [15:0] refill per cycle in 1/256 cell
   * - 0x304 + 16k
     - ``BUCKET_DEPTH[k]``
     - RW
     - 0
     - [15:0] bucket depth in cells
   * - 0x308 + 16k
     - ``BUCKET_TOKENS[k]``
     - RO
     - 0
     - ``TOKENS``, sign-extended
   * - 0x30C + 16k
     - ``HBM_CREDITS[k]``
     - RO
     - 0
     - [15:0] ``CREDITS``

A read of a counter, pool count, ``TIME``, ``BUCKET_TOKENS`` or ``HBM_CREDITS``
includes every event of a decision that left 16 or more cycles before the
access started (32 for dequeues accepted before it) and may include events up
to 8 cycles after ``reg_ack``. An enqueue accepted within 16 cycles after the ``reg_ack`` of a
write to ``SHARED_LIMIT``, ``CLASS_LIMIT`` or ``CLASS_AGE_EXP`` may see the old or
the new value. After a write to ``TICK_SHIFT`` the phase of the next tick is
free.

The error counters ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE`` and ``DEQ_ERRORS``
take the written value, so software clears them with a write of 0 and needs no
reset. A count that would pass 0xFFFFFFFF, also by up to four events of one
cycle, stays at 0xFFFFFFFF until it is written or reset. Inside the unit a write
takes effect at the clock edge that ends the ``reg_ack`` cycle, and it wins over
the events counted at that edge, which are lost. An ECC event of an enqueue
whose decision leaves in or before the ``reg_ack`` cycle is overwritten, and one
whose decision leaves later is counted on top of the written value. An ECC event
of a sweep read counts as a decision in the first cycle in which ``dec_time``
shows its slot's tick, and a slice cycle in which both lanes read damaged
records gives one event, at its enqueue's decision. An event of a dequeue
accepted 32 or more cycles before the access starts is overwritten, one of a
dequeue accepted more than 8 cycles after ``reg_ack`` is counted on top of the
written value, and one in between may be either. A write is taken on an idle, parked unit as on a busy one. Reset clears
the counters, also in the cycle of a write. Release 1.1 and earlier have these
three counters read-only and wrapping, and ignore writes to them. From release
1.2 they are as above. The class counters are read-only and wrap in every
release.

Drops and spills are counted under the record's class after the decision.
Counters that count more than one event in a cycle add them all. A record's class
can be out of range only after an uncorrectable ECC error. Its cells then count
in ``SHARED_USED`` and in no class, and its drops and spills are not counted.

Slice k takes bits k (single) and 4+k (double) of ``ECC_INJECT``. A slice samples
them a few cycles before its writes, so a test holds a bit for at least 16
cycles around the writes that it means to corrupt. Initialization and sweep
writes are corrupted like any other while the bit is set.

Reset and initialization
------------------------

``rst_n`` is synchronous and active low. It must stay low for at least 16
cycles. The unit enters reset at the first edge that samples ``rst_n`` low. A
handshake that completes at that edge is ignored. From that edge until
initialization ends ``enq_ready``, ``deq_ready``, ``dec_valid``, ``spill_valid`` and
``spill_credit_ready`` are low, and ``reg_ack`` is low until reset ends. Requests in flight are lost and
produce no decision or spill.

Reset sets every register to its reset value, clears every counter, pool,
bucket and lane, and sets ``now`` to 0. After the last edge with ``rst_n`` low,
initialization writes a zero record to every queue and a zero entry to every
configuration word, in 128 cycles. ``enq_ready``, ``deq_ready`` and ``spill_credit_ready`` rise
between 128 and 140 cycles after the last edge with ``rst_n`` low. Register accesses other than ``CFG_COMMAND`` are
served from the first cycle after reset ends.

Sixteen cycles cover the two registered copies of the reset (top, then slice),
the opening of the slice clock gates, which reset holds open, and the deepest
pipeline of the unit (11 stages), with margin. A reset of the unit alone loses
the queue records, so the egress may still send dequeues of cells that are no
longer counted; these apply only what is there and count in ``DEQ_ERRORS``.

Slice buses
-----------

``bac_slice`` has these ports, all registered on both sides of the boundary.
The request bus in cycle *t* is answered on the return bus in cycle *t* + 5.
The ``now`` that the slices receive in cycle *c* leaves on ``dec_time`` in cycle
*c* + 7, and register ``TIME`` reads it.

.. list-table::
   :header-rows: 1

   * - Bus
     - Fields
     - Bits
   * - ``req_enq_*``
     - valid, lane[1:0], queue[9:0], length[5:0], class[3:0],
       threshold[11:0], spill_ok, age_exp[3:0]
     - 40
   * - ``req_deq_*``
     - valid, queue[9:0], length[5:0], source, head_time[15:0]
     - 34
   * - ``req_now``
     - [15:0]
     - 16
   * - ``req_sweep``
     - 1 in a sweep slot
     - 1
   * - ``rsp_enq_*``
     - valid, lane[1:0], action[1:0], queue[9:0], length[5:0], class[3:0],
       depth[15:0]
     - 41
   * - ``rsp_deq_*``
     - valid, class[3:0], length[5:0], source, short
     - 13
   * - ``rsp_ecc_*``
     - corrected, uncorrectable
     - 2
   * - ``rsp_ready``
     - initialization done
     - 1
   * - other
     - ``clk``, ``rst_n``, ``ecc_inject[1:0]``, ``scan_enable``,
       ``scan_in[1:0]``, ``scan_out[1:0]``
     -

The request bus is 91 bits and the return bus 57. ``req_sweep`` and
``rsp_ready`` are additions to the plan's buses, for the sweep slots and so
that the top need not model the slice's initialization time. ``rsp_deq_length``
is the applied length and ``rsp_deq_short`` flags a dequeue that was cut to it.
``rsp_enq_class`` and ``rsp_deq_class`` are the record's class, to which the
delta is charged. For an enqueue and a dequeue of one queue in the same cycle,
``rsp_deq_class`` is the class before the enqueue and ``rsp_enq_class`` the class
after it. ``rsp_ecc_*`` flag that at least one record read in that cycle's
operations, and used, was corrected or was uncorrectable; a read replaced by
forwarding is not counted. Sweep reads count too, and a merged enqueue and
dequeue reads and counts once.

The slice takes at most one enqueue and one dequeue per cycle, never both in
one bank for different queues, and no operation with ``req_sweep``. It never
stalls.
