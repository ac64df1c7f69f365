Slice 02: narrow outline
========================

The outline shrank to 100.224 x 77.76 um, with 8.008 um pin channels and
0.04 um between pairs, where only the banks' pinless edges meet.

::

    macro placement: channels 8.008 um, 0.040 um between pairs
    setup_wns_ps 113.8
    utilization_pct 46.7
    slvt_pct 31.6

Timing had 114 ps to spare, but ABC had mapped 31.6% of the cells to SLVT,
against the specification's limit of 32%. Tree buffers, hold buffers and any
repair after placement would push that share over the limit.

Fix: SLVT cells are kept out of mapping (``*_ASAP7_75t_SL`` in the synthesis
don't-use list) and left available to timing repair, in run 03.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS (ps)
     - +113.8
     - +42.9
   * - SLVT share
     - 31.6%
     - 0.0%
   * - Cells
     - 8933
     - 9153
