Top_14 views: clock tree paths of clk
=====================================

The Liberty views of ``bac_top`` give ``clk`` a minimum and maximum clock
tree path, rise and fall, for a parent tree that balances against them. In
release 1.1 (run top_14) the TT maximum rising figure was 175.0 ps, against a
latest clock pin near 388 ps (DR-41). We read the tree again in sessions set
up as the view script sets them up, one corner each, on top_14's final
database and SPEF with the slice views of the release.

Cause
-----

With the slice's own tree added (``-include_internal_latency``), the TT
session gives exactly the figures of the view as network latency, and the
whole latency beside them:

::

    rise -> rise
        min     max
       0.00    0.00 source latency
     150.15         network latency u_slice2/clk
             175.02 network latency u_slice1/clk
     164.06  201.42 internal clock latency
    ---------------
     314.21  376.43 latency

``write_timing_model`` picks the earliest and latest sink by their whole
latency, which includes the ``min_clock_tree_path`` or ``max_clock_tree_path``
of a macro's clock pin, but writes only the network latency of that sink.
This matches the OpenSTA source (``makeClkTreePaths`` takes the delay, not
the latency, of ``ClkLatency::findClkDelays``), read in its public form; the
source of the installed OpenSTA 3.1.0 was not read. At TT the latest sink is
``u_slice1/clk`` at 376.43 ps, 1.58 ps after the latest top flop
(``u_return.spill_length[18]``, 374.85 ps), so the maximum lost the slice's
201.42 ps. The falling maximum and the SS and FF maxima are top flops, and
those figures are right. The minimum is ``u_slice2/clk`` at every corner, so
every minimum in the three views is short by the slice's own tree.

Without ``-include_internal_latency``, ``report_clock_latency`` gave 162.43
to 358.45 ps, the figures recorded in DR-41. It compares sinks by their whole
latency but keeps the network latency of the one it takes, so the result
depends on the order in which the sinks are visited. In the same session
``u_return.spill_length[18]/CLK`` arrives at 374.85 ps while that report's
maximum is 358.45 ps. Only the report with the flag is used below.

A small case, ``tests/cases/view_clock_tree_path`` (``make eco-view-case``),
shows the same with two instances of a four-buffer block and one flop at TT.
The written maximum lies below the flop's own arrival:

::

    case: sink flop/CLK    rising   77.84 to   80.19 ps
    case: sink u_early/clk rising   72.59 to   74.76 ps
    case: sink u_late/clk  rising  120.35 to  124.06 ps
    case: rising clock tree path min 14.14 max 63.76 ps as written, 72.59 and 124.06 corrected, sinks 72.59 and 124.06

Fix
---

The frozen view script stays as it is. The ECO's view script is a copy that
calls ``correct_clock_tree_paths`` after ``write_timing_model``. It sets
every clock tree path figure of ``clk`` from ``report_clock_latency
-include_internal_latency`` in the same session and writes a comment into the
group that says which figure changed and why. It stops with an error when
the report, the pin, its clock tree path groups or a value cannot be read,
or when the view's time unit is not the session's. In a scratch session on
the small case, given a view whose maximum rising value was made into two
numbers, and then a library without a ``clk`` pin, it stopped with exit
status 1 and left the file as it was:

::

    Error: bad.tcl, 9 clock_tree_paths: max_clock_tree_path cell_rise of clk is not one number: 63.76010, 70.00000
    Error: bad.tcl, 9 clock_tree_paths: no pin clk

``make eco-views`` was run with ``FLOW_THREADS=3``, ``ECO_VIEW_DB`` and
``ECO_VIEW_SPEF`` on top_14's final database and SPEF, and the slice LEF and
views of slice_17. The TT log gives:

::

    clock_tree_paths: clk min_clock_tree_path rise 150.15359 set to 314.21188, network 150.15359 at u_slice2/clk, internal 164.05827
    clock_tree_paths: clk min_clock_tree_path fall 159.09169 set to 330.31033, network 159.09169 at u_slice2/clk, internal 171.21866
    clock_tree_paths: clk max_clock_tree_path rise 175.01523 set to 376.43332, network 175.01523 at u_slice1/clk, internal 201.41812
    clock_tree_paths: clk max_clock_tree_path fall 403.61975 agrees with the tree

Results
-------

A separate session for each corner took every one of the 3,451 clock pins
(3,443 flops, 4 SRAM macros and the 4 slices), added the slice view's own
clock tree path to the slices' arrivals, and found the earliest and latest.
The corrected views agree with them to 0.01 ps in all twelve figures.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS release 1.1
     - SS corrected
     - TT release 1.1
     - TT corrected
     - FF release 1.1
     - FF corrected
   * - Min, rise
     - 205.37
     - 422.89
     - 150.15
     - 314.21
     - 118.19
     - 251.56
   * - Min, fall
     - 230.13
     - 462.31
     - 159.09
     - 330.31
     - 121.04
     - 258.63
   * - Max, rise
     - 507.14
     - 507.14
     - 175.02
     - 376.43
     - 308.48
     - 308.48
   * - Max, fall
     - 566.89
     - 566.89
     - 403.62
     - 403.62
     - 325.64
     - 325.64

Against the release's views, ``diff`` finds only the clock tree path values of
``clk`` and the added comments (three lines at SS and FF, five at TT). Every
other line, the data arcs included, is the same, and so is the abstract LEF.
The three corrected views read back into ``sta`` without a message.

Not checked
-----------

* The flat rising figures of *Niesen-BAC integration* (every flop and macro
  clock pin of both levels) are 6.7 to 12.2 ps above the corrected ones at
  every corner, for example 388.4 ps against 376.43 ps at TT. The views
  count a slice's tree from the scalar figures of its own view, and the
  difference was not looked into.
* Release 1.0's views were not written again, so why its TT figure (384.4 ps)
  was right is not shown. Whether the later routed clock chain of
  ``u_slice1`` (DR-40) is what put it 1.58 ps ahead of the top's flops at TT
  was not checked.
* ``make eco-views`` sources the frozen settings, which set 6 threads, and
  then sets the count given with ``-threads`` again before any library is
  read.
* The hand-off views of release 1.1 and the notes that quote them are not
  changed.
