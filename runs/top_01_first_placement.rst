Top 01: first placement of the real RTL
=======================================

This was the first run of ``bac_top`` through placement repair on the top's
RTL, with the slice's abstract and timing models written from its placed
database (ideal clocks). The spine and the vertical channel were covered by
soft blockages over their whole length, and the register and scan pins sat on
the south edge under the strip only.

::

    worst slack max -66.1
    tns max -6570.9
    Startpoint: u_return.returned_enq_action[5]$_DFF_P_
    Endpoint: u_statistics.class_drops[62]$_SDFF_PN0_
    spill_queue[8] (output)               373.0  407.7  -34.7 (VIOLATED)
    scan_out[7] (output)                  418.0  449.6  -31.6 (VIOLATED)

Three causes showed:

* The statistics counters decode the returned actions, count up to four
  events a class and add the count into a 32-bit counter in one cycle (23
  levels). This is an RTL path and was reported for the RTL to register the
  event counts first.
* The spill registers stayed in the strip, so ``spill_*`` crossed about
  215 um of spine to the east edge inside its 373 ps.
* ``scan_out[7]`` left ``u_slice3`` near the channel and ran to a pin under
  the strip.

Fix: open the spine east of the channel to placement (run 02), and let the
scan pins use the south edge as far as the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - WNS at SS, placed (ps)
     - -66.1
   * - TNS (ps)
     - -6570.9
   * - Failing endpoints
     - 301

Hold and global-route congestion were not read in this run. The placer's own
congestion estimate counted 45% of its tiles as overflowed, because it counts
the tiles over the slices, which have no capacity below M7. A global route of
later runs found no overflow.
