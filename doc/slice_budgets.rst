Niesen-BAC slice port budgets
=============================

``bac_slice`` is hardened once and placed four times in ``bac_top``. The north
pair (``u_slice0``, ``u_slice1``) stands in R0 and the south pair
(``u_slice2``, ``u_slice3``) in MX, and ``u_slice0`` and ``u_slice2`` face the
strip while the others face the vertical channel. Every slice pin is
registered on both sides, so each budget covers one register-to-register hop
between a slice and the top. One set of budgets must hold for all four
placements (*Niesen-BAC plan*, section Slice port budgets).

The tables below are written by ``scripts/doc_tables``. The comment on the
first line of the included fragment names the run and commit that they come
from. In this version that is run eco_05, the sign-off run of release 1.2
(the ECO'd top ``bac_top_eco`` with release 1.1's slice), whose reports
``make doc-tables`` read.

Budgets
-------

A budget counts from the mean clock arrival at the slice's own registers, as
the sign-off SDC sets it with ``at_mean_arrival``. The latency that the top
adds in front of the slice ``clk`` pin is therefore outside the budget, and
the top must deliver the slice ``clk`` pins at one arrival for the budget to
mean the same in every placement.

* An input arrives at the pin at most the late budget after that edge and at
  the earliest the early budget after it.
* An output must be valid the late budget before the next edge and must hold
  for minus the early budget after it (25 ps for ``-25``).
* Shift runs at 10 ns, so its late budgets are loose. Its early budgets are
  those of ``func``.

The reference arrival is taken from the slice's own whole sign-off run, in
which the slice is clocked from its ``clk`` port.

Clock latency
-------------

The flat figures come from ``make check-insertion``, which reads both levels'
final netlists with their SPEF and no derates at SS, TT and FF. Flat timing
runs SS and FF only, so TT is taken from this check for every corner alike.

* A slice ``clk`` pin is hierarchical in the flat netlist and has no arrival
  of its own. Its figure is read at the input of the first buffer inside the
  slice, so it includes the short wire from the pin to that buffer. The top's
  own final report reads the pin from the slice's timing model and comes out
  a few picoseconds earlier.
* Flops and macro clock pins are given as the earliest and latest arrival
  over the 948 flops and 16 macro clock pins of each instance.

Use of the budgets
------------------

``make check-slice-budgets`` measures how much of each budget the top takes
in each placement. It reads both levels' final netlists and SPEF as one
design, with the top's ``func`` SDC, propagated clocks and the derates of flat
timing, and takes the budgets from the slice's ``func`` SDC. The clock
uncertainty is set to zero, because each level's own sign-off adds it on its
side of the boundary.

The reference of an instance is its mean flop edge at that corner, the clock
arrival at each of its 948 flops midway between early and late, averaged over
the flops. Each figure has the sign of the SDC delay that it stands for.

* Inputs: the latest arrival at SS, or the earliest at FF, at the input pins
  of the cells that the slice pin drives, less the mean edge.
* Outputs: the period plus the mean edge less the setup required time at SS,
  and the mean edge less the hold required time at FF, both at the output pin
  of the cell inside the slice that drives the slice pin.

Both points lie a short wire inside the slice, and the figures include that
wire, as the measurement on run top_09 did (*Niesen-BAC plan*, section Slice
port budgets). A late figure may not exceed its budget and an early one may
not fall below it. The check fails when any port group of any instance is
over, and ``make checks`` fails with it. The plan's budgets name no scan
port, so the scan hops are left to flat timing.

Slack per instance
------------------

Flat timing finds the worst path through each instance's pins of a port group:
setup at SS and hold at FF in ``func``, and hold at FF in ``shift``. A value
is marked as an estimate when its path passes a macro with a typical-only
view. The control group holds ``rst_n`` and ``ecc_inject``. The scan group
holds ``scan_enable``, which is a constant in both modes and starts no path,
and the chain ends ``scan_in`` and ``scan_out``, whose hops are timed in both
modes.

.. include:: generated/slice_budgets.rst

Reading the tables
------------------

For run eco_05 (release 1.2):

* The top keeps to every budget at all four placements, and
  ``make check-slice-budgets`` passes. The request bus takes 205.3 to
  297.9 ps of its 320 ps, the most on the far slices (``u_slice1``,
  ``u_slice3``), the control pins up to 284.3 ps, and the return bus up to
  246.1 ps of its 260 ps (``u_slice1``, 13.9 ps inside). At FF every input
  arrives 20.5 ps or more after the mean edge, and no return output must
  hold past it: the top needs them held to 13.5 ps before the edge at the
  latest, against the 25 ps after it that the budget allows.
* Each slice takes ``req_now`` from its own copy of the ``now`` counter, and
  the top is laid out against budget views of the slice (*Niesen-BAC plan*,
  section Slice port budgets). The latest request pins of ``u_slice1`` and
  ``u_slice3`` at SS are ``req_now`` bits.
* The tightest hop across the boundary in flat timing is a scan hop into
  ``u_slice3`` at FF, with 17.7 ps of hold in both modes. On the buses it is
  the request bus into ``u_slice0`` at FF, with 40.6 ps of hold.
* Read at the first buffer inside each slice, the four ``clk`` pins arrive
  within 15.5 ps of each other at SS, 16.4 ps at TT and 18.4 ps at FF. The
  latency table asks for 10 ps at SS (*Niesen-BAC plan*, section Latency
  table), so this is a miss, open as review item DR-40. The budgets count
  from each instance's own mean flop edge, so they hold with it.
* The skew over both levels is 78.2 ps at SS, within its 100 ps limit.

Regenerating
------------

After ``make signoff`` (or at least the whole sign-off runs of the slice
and the ECO'd top, ``make eco-flat-timing`` and ``make checks``), ``make
doc-tables DOC_RUN=eco_NN`` (or ``top_NN``) writes the fragments again. The
generator stops without writing anything when a report or a section of it is
missing, when a line does not parse, or when a report is older than the final
netlists.
