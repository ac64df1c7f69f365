Top 08: first run through GDS and a whole sign-off run
======================================================

This is the first run of ``bac_top`` from synthesis to GDS on the routed
slice's hand-off views, followed by ``signoff run signoff/bac_top.toml`` with
every group. Three faults of run 07 were fixed first:

* ``rst_n`` reached ``u_clocking.pipe_enable`` through the lanes' capture
  logic, 19 levels inside the 444 ps input budget. The lane's clock-enable
  term now takes a superset of the next occupancy (a slot held or a request
  at the pins), which leaves the pop and the raw reset pin out of that cone.
  Placement went from -73.8 ps on that endpoint to +31.1 ps overall.
* ``scan_out[0..3]`` kept the RTL's tie cell and buffer beside the stitched
  chain end. The top's stitch now removes them, as the slice's does. A port
  buffer could still leave an inner net named ``scan_out[0]``, so the final
  stage renames such nets before the netlist is written.
* The spine came out 12.408 um against the 12 um channel limit, because the
  core height was snapped up to whole row pairs. The spine is now a whole
  number of row pairs no wider than 12 um (11.88 um), and the die is
  249.26 x 160.92 um (1.549:1). The bump map was derived again for it.

The clock tree met its targets at SS on placement parasitics: top flops
441.3 to 472.9 ps (mean 461.1), slice ``clk`` pins 205.8 to 210.1 ps, and
configuration bank clock pins 396.3 to 419.5 ps. Before repair, setup missed
by 55.7 ps at ``u_return_gate.u_icg/ENA``, the gating check of DR-8: the gate
sits 43 ps from the root and its enable register at 506 ps. Repair closed it.
Hold repair then added 3,180 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Worst hold at FF (ps)
   * - Placement repair (estimates, 40 ps margin)
     - +31.1
     - 0
     - not timed
   * - Clock tree, after repair
     - +4.0
     - 0
     - +7.8
   * - Global route, after repair
     - -23.2
     - -389.1
     - +7.0
   * - Routed and extracted
     - -18.4
     - -392.1
     - -4.1

Routing finished with no violations and no antenna repair, global route with
no overflow.

From ``report.json`` of the whole run (``SIGNOFF FAIL``, 23 checks passed):

::

    FAIL  structure  constant_output: spill_queue[10], [11], [22], [23], [34] and 3 more; unread_input: reg_addr[0], reg_addr[1]
    FAIL  electrical slew/func/SS: 45 pins over; worst place3422/A 0.3915 ns (at most 0.32)
    FAIL  slack      setup/func/SS: -0.018367 ns, u_clocking.core_rst_n to u_statistics.deq_error_count[15]; 57 of 7442 endpoints
                     hold/func/FF: -0.004053 ns, u_return.enq_depth_q[58] to slice_pipe[1].u_threshold.req_deq_length[2]/SI
    FAIL  clocks     slew/func/TT: 85.987 ps (at most 60), u_return.returned_deq_length[18]/CLK; 1 of 3379 pins over
    FAIL  ir         drop/VDD: 7.0834 % (at most 2.3), 49.6 mV at u_slice3
                     drop/VSS: 7.722 % (at most 2.3), 54.1 mV at u_slice0
    FAIL  levels     bac_slice: report.json says PASS, but changed since: rtl/bac_top_lane.sv
    ERROR record     runs/signoff.csv has no row for bac_top
    PASS  drc        3 of 3 items passed
    clock_latency_ns 0.4734, clock_skew_ns 0.0811, power_mw 269.12 (257.50 of it macros)

The constant and unread bits are in the specification (each spill channel
serves one slice, and register addresses ignore bits 1:0) and are now listed
under ``[[allow]]``. The slice's own run was repeated on the same RTL and
passes again. The setup misses are the reset distribution from
``u_clocking.core_rst_n`` and the ``rst_n`` pin into the lanes, and the slew
misses sit on repair buffers, so both are left to the ECO stage (run 09).

The IR drop is the largest miss. Sign-off draws each slice's 60 mW from the
centre of its M6 supply pins, and ASAP7's M7 to M9 take 0.4 ohm a square
here, so the 0.288 um slice pins, the 0.544 um M7 straps at 10.8 um and the
1.6 um M8 and M9 straps at 20 um between 40 um bumps are all too thin for
269 mW on 0.04 mm². The grid needs wider upper straps and M7 straps at each
slice's centre; that is the next change to the top's floorplan.

Flat timing (both netlists and SPEF, four slice instances) agreed with
sign-off: ``func`` SS setup -18.4 ps on 43 endpoints, FF hold -4.1 ps on one;
the worst request-bus path has +137.0 ps of setup at SS and the worst
return-bus path +3.2 ps of hold at FF.
