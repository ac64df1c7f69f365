Top 02: spine open east of the channel
======================================

The soft blockage was taken off the spine east of the vertical channel, where
only the 80 HBM nets run, so that the spill and credit registers could sit by
their pins. The scan pins were allowed along the south edge up to the channel.
The RTL also changed before this run (3,715 to 4,053 flops), so the figures
compare only in kind.

::

    setup_wns_ps -185.2
    worst_start slice_pipe[3].u_threshold.selected_enq_length[1]$_DFF_P_/QN
    worst_end slice_pipe[3].u_bucket.credits[8]$_SDFF_PN0_/D
    setup_wns_global_route_ps -258.5

The outputs met, but the placer pulled the whole HBM bucket of slice 3 east
with its credit register. The bucket's grant path, which starts at the
threshold registers in the strip, then crossed the die twice (about 270 ps of
wire on a 21-level path).

Fix: open only a pocket of 16 um at the east end of the spine (run 03).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - WNS at SS, placed (ps)
     - -66.1
     - -185.2
   * - TNS (ps)
     - -6570.9
     - -5667.6
   * - Worst output slack (ps)
     - -34.7
     - +59.5
