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
from. In this version that is run top_11, the release run, whose databases and
netlists equal top_10's byte for byte, and whose reports ``make doc-tables`` read.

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

For run top_11 (the layout of top_10):

* Flat timing closes on every port group in all four placements at SS and
  FF. This is not the same as the top keeping to the budgets. On its side of
  the boundary the top used up to 451 ps of the 320 ps input budget and up to
  306 ps of the 260 ps output budget when this was measured on top_09, mostly
  on the far slices,
  because each ``req_now`` bit is one net to all four slices. Flat timing
  still closes because the slice's paths behind its pins are shorter than its
  budgets allow (*Niesen-BAC plan*, section Slice port budgets).
* The tightest hop is the return bus into the top at FF, with 11.4 ps of hold
  on ``u_slice0``. The near slices (``u_slice0``, ``u_slice2``) have the least
  hold margin on that bus.
* Read at the first buffer inside each slice, the four ``clk`` pins arrive
  within 9.4 ps of each other at SS, 13.6 ps at TT and 16.2 ps at FF. The
  latency table asks for 10 ps at SS (*Niesen-BAC plan*, section Latency
  table).
* The skew over both levels is 68.0 ps at SS, within its 100 ps limit.

Regenerating
------------

After ``make signoff`` (or at least both whole sign-off runs,
``make top-flat-timing`` and ``make checks``), ``make doc-tables
DOC_RUN=top_NN`` writes the fragments again. The generator stops without
writing anything when a report or a section of it is missing, when a line does
not parse, or when a report is older than the final netlists.
