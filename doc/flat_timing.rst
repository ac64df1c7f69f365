Niesen-BAC flat timing
======================

``bac_top`` is signed off with its four slices as timing models written from
the routed slice. Flat timing checks the hierarchy as one design instead. Both
levels' final netlists are read into one OpenSTA session, each slice instance
is linked to the slice netlist and annotated with the slice SPEF, and the
paths across the boundary are timed on their extracted wires and on both
levels' clock trees. ``make top-flat-timing`` runs ``scripts/flat_timing.tcl``
once for each mode on ``bac_top``, and ``make eco-flat-timing`` does the same
on the ECO'd top ``bac_top_eco``.

Setup
-----

* ``func`` (889 ps) and ``shift`` (10 ns) each run with an SS and an FF
  scene, the top's SDC of that mode and propagated clocks over both trees.
* Every loaded net must be annotated at both corners, as at sign-off.
* The derates are those of the top SDC. The record banks of the slices take
  the doubled derate of the slice constraints, as the configuration banks do
  in the top SDC, because both macros have a typical timing view only.
* The SDC is read as committed. In ``shift`` it holds scan enable at the
  scan flops' SE pins and the slices' ``scan_enable`` pins, so every clock
  gate passes the clock, and the port's paths to the gates' SE pins are
  timed.
* A mode fails when a worst slack is negative or a loaded net is not
  annotated. Both modes run before the target fails.

Every path that passes a ``fakeram7_128x64`` or ``fakeregfile_128x64`` rests on
the platform's typical-only view, and its figure is an estimate. The tables
mark these figures, and the path excerpts name the macro.

Results
-------

The tables and excerpts below are written by ``scripts/doc_tables``, and the
comment on the first line of the included fragment names the run and commit.
In this version they come from run eco_05, the sign-off run of release 1.2:
the ECO'd top ``bac_top_eco`` with release 1.1's slice.

Each excerpt keeps the start and end of a path, the clock latency at launch
and capture, the slice pins that it crosses, its check and its slack.

.. include:: generated/flat_timing.rst

Reading the results
-------------------

For run eco_05 (release 1.2):

* Flat timing closes in ``func``: setup +8.4 ps at SS and hold +5.5 ps at FF,
  with no failing endpoint. The worst setup path lies inside a slice
  (``u_slice2``, ``deq_bank_c6[2]`` to ``deq_read_c7[46]``), at the slack of
  the slice's own sign-off. The top's own sign-off, with the slices as
  models, measures +11.5 ps. The worst hold path is a scan hop inside the
  return unit (``u_return.enq_queue_q[15]`` to ``enq_queue_q[34]``).
* ``shift`` closes with hold +5.5 ps at FF, on the same scan hop, and setup
  +3,922.1 ps at SS. Shift times every register behind the clock gates
  (review item DR-47), so its setup margin is smaller than the +5,556.2 ps
  of release 1.1 (top_14).
* Every path across the boundary meets setup and hold at both corners in both
  modes. The tightest bus figure is hold at FF, 40.6 ps on the request bus
  and 41.8 ps on the return bus.
* The tightest macro paths are setup into the record banks at SS (+28.5 ps)
  and hold into the configuration banks at FF (+6.3 ps), estimates like every
  macro figure.

The run is recorded in run record *ECO 05: the repairs of release 1.2
closed, sign-off of all three levels*. The per-instance slack of each slice
port group is given in *Niesen-BAC slice port budgets*.

Not covered
-----------

* TT is not timed flat. Sign-off times it per level.
* ASAP7 has one extraction rule set, so both scenes read the same SPEF.

The fragment is written again with ``make doc-tables`` (*Niesen-BAC slice port
budgets*, section Regenerating).
