ECO 01: carry out taken from the sum
====================================

The first trial of the error counter ECO ran the edit stage and the repair
stage's timing on release 1.1's final database (run top_14), outside
``make``, to judge the change before the goals were fixed. The edit then had
144 cells: an OA22 on each counter bit's next value, 32 write data inverters,
seven decode cells, and for each counter a write NAND3, an OR3 and a NAND2
that took the carry out as bit 31 set before the sum and clear after it.

What ran
--------

The edit placed every new cell with the start cells locked and routed the
changed nets clean. Sign-off's ``frozen`` check on the edited database (keep
ports, pins, pin order, outline, placement and clock tree) passed:

::

    edit: 144 cells added
    eco: 288 nets to route again (288 with new pins, the rest on 144 new or resized cells), and 2290 neighbouring nets
    [INFO DRT-0199]   Number of violations = 0.
    PASS  frozen       6 of 6 items passed, 48 s
    cells_added 144, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2487

The repair stage read the edit's extraction and stopped:

::

    eco repair: before, setup -354.9 ps (TNS -31232.9 ps), hold 5.4 ps
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net9524

Diagnosis
---------

* The worst path ran from ``u_statistics.corrected_events_q[0]`` through the
  counter's whole carry chain (16 SLVT gates, the sum's bit 31 at 1,305.8 ps)
  into the carry OR3 and the ``take`` NAND2. That NAND2x1 drove 32 OA22
  inputs over 50 um with a 465 ps slew, and the path ended 354.9 ps late at
  ``ecc_corrected_count[15]``. Taking the carry from the sum puts the whole
  adder in front of every bit.
* The write NAND3 had the same fanout, with 480 ps at the OA22 inputs.
* ``repair_design`` with every start cell untouchable stopped on a net of the
  frozen top (``net9524``, a wire buffer's input), which it tried to split.
* On the frozen top the counters' ``D`` pins have 34 ps or more of setup at
  SS (bit 31), so the OA22 on the next value fits only as an SLVT cell.

Fix
---

* The carry out is found from the flops in parallel with the adder: bits 31
  to 3 all set and a carry out of bits 2 to 0 plus the events.
* The write and ``take`` nets reach their 32 bits through one BUFx8 each.
* The OA22 is SLVT.
* The repair stage leaves ``repair_design`` out and fails on any slew,
  capacitance or fanout violation that remains.

The change grew to 183 cells, and the goals in the plan were derived again
from that size before the ECO ran in ``make``.

.. list-table::
   :header-rows: 1

   * - Figure
     - This trial
     - After the fix
   * - Cells added
     - 144
     - 183
   * - Nets with new pins
     - 288
     - 429
   * - Setup before repair (SS)
     - -354.9 ps
     - see the ECO's run record

Not run: the repair, the SLVT round, sign-off and flat timing of this trial.
