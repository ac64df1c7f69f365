Niesen-BAC idle power
=====================

A router parks its cores at low load, so an idle ``bac_top`` must stop the
clocks of everything that has no work. Eight clock gates hang from the root
of the top's tree: one for each slice, and one each for the pipeline, the
return path, the pools with the statistics, and the register bank.
``bac_top_clocking`` computes their enables, and ``PARK_ENABLE`` in register
``CONTROL`` (set after reset) lets them close. The units that must see every
cycle stay on the ungated clock:

* the ingress and egress lanes and the dequeue order,
* the timestamp, which also times the sweep slots,
* the HBM token buckets,
* the gate enables and reset registers in ``bac_top_clocking``,
* the register port's request flop, so that a request can open the register
  gate,
* the ``dec_valid``, ``spill_valid`` and ``reg_ack`` flops, so that they clear
  on the ``rst_n`` pin while the return and register gates are still closed
  (review item DR-45).

The target is standard-cell power with no requests, the buckets and the
timestamp running, at most 15% of full load. Macros are left out of it.

Measurement
-----------

``make check-idle-power`` runs ``scripts/checks/idle_power.py`` on the final
netlists of the slice and the ECO'd top ``bac_top_eco``.

* The testbench's ``workload`` test runs in Verilator on the netlists with the
  platform's cell models. It saturates the lanes with uniform traffic, stops,
  waits 40 cycles and then leaves the unit idle with parking at its reset
  value.
* Each window's activity is the difference of two SAIF dumps from time 0,
  because Verilator counts toggles from time 0 whatever the time of
  ``$dumpvars``.
* OpenSTA reads each window's SAIF with the SPEF at TT and reports power. The
  standard-cell figure is the total without macros and pads, and at least 95%
  of the pins must be annotated from the SAIF.
* For the unit table, cells are traced from the ``clk`` net through buffers,
  inverters and gates, so that every clock buffer, flop and slice carries the
  branch that clocks it. Flops take their unit from their names. The
  synthesized logic has no unit in its names and forms one row with the repair
  and port buffers.

Every figure here is an estimate. It rests on one workload run, on the typical
corner, and on the abstract SRAM views, whose pin loads and activity enter the
standard-cell figure.

Results
-------

The tables below are written by ``scripts/doc_tables``, and the comment on the
first line of the included fragment names the run and commit. In this version
they come from run eco_05, the sign-off run of release 1.2.

.. include:: generated/idle_power.rst

What stays running
------------------

For run eco_05 (release 1.2):

* Idle power is 3.874 of 32.678 mW of standard cells, 11.9% of full load
  against the 15% limit. Release 1.1 (top_14) gave 11.8% (3.850 of
  32.667 mW).
* The units on the ungated clock keep most of their full-load power, since
  their flops see every edge whatever the data. The root with the free-running
  branch, the lanes, the buckets, the timestamp, the dequeue order and
  ``bac_top_clocking`` carry about two thirds of the idle figure. The
  timestamp holds the ``now`` counter and a 16-bit copy of it for each
  slice (158 flops), and its copies stand beside ``now`` at the strip's end
  of the spine, so the free-running branch has 143 cells.
* The eight return flops on the ungated clock take 11.3 uW idle against
  15.9 uW at full load, and the two register port flops on it 2.8 uW in both
  windows.
* The flops behind the pipeline, return and pool gates and their clock
  branches fall to 1 to 2% of their full-load power. The register gate stays
  closed in both windows, since the workload makes no register access in
  them.
* Sweep slots still open the slice gates and the pipeline, return and pool
  gates for a few cycles each. At the reset value of ``TICK_SHIFT``, which the
  workload keeps, that is one sweep in 256 cycles, so those rows do not fall
  to leakage alone.
* Each slice takes about 0.1 mW when idle, a tenth of it leakage.
* The logic row holds every combinational cell, repair buffer and port buffer
  of the top, those between the running flops included.

The fragment is written again with ``make doc-tables`` (*Niesen-BAC slice port
budgets*, section Regenerating).
