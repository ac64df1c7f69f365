ECO 04: the repairs of release 1.2, stopped at the repair round
================================================================

This run adds the three repairs of release 1.2 (DR-45 to DR-47) to the error
counter ECO, on a working build folder that started empty. It rebuilt the
frozen design, applied the ECO's edit with a clean route, and stopped in the
repair round on hold at the scan inputs next to the nine clock sinks that the
edit moved. The ECO'd top has no final database yet, so nothing of it is
signed off.

What ran
--------

::

    make -j4 top-gds top-final-report slice-final-report slice-gds    02:43 to 06:29 UTC, 2026-12-27, exit status 0
    make slice-signoff                                                03:01 to 03:11, SIGNOFF PASS bac_slice, 29 checks
    make -j4 eco-final-report eco-frozen                              from 06:35, five starts, the last stopped at 07:42

The frozen top's final report repeats release 1.1's (29,593 cells,
3,974.0 um² of cells, hold +5.5 ps, 0 overflow, 0 route violations), and
``make eco-frozen`` found all ten frozen views equal to release 1.1's
(``10 of 10 views equal to the release``). The rebuild took 3 h 46 min
against 3 h 7 min in run eco_03, because other simulations and sign-off
runs shared the machine.

Reset entry: why the gates are not opened on the pin
-----------------------------------------------------

The first form of the DR-45 repair ORed the inverted ``rst_n`` pin into the
enables of the return and register gates. Timed on the frozen top's fill
database before any edit, that path cannot close: the gates sit at the clock
root and latch their enable at their own clock edge, while the pin may arrive
444 ps after the mean flop edge.

::

    u_return_gate.u_icg/CLK     914.5 ps (25.5 ps after the capture edge)
    ENA data required time      810.4 ps
    rst_n at the port           954 ps (mean edge about 510 ps + 444 ps budget)

The nine flops that clear on the pin (``dec_valid``, ``spill_valid`` and
``reg_ack``) therefore move to the ungated clock instead, in the RTL patch and
in the edit.

Edit
----

The first start stopped at the edit's own guard, which routes no clock net
again (``eco: clock net clknet_leaf_41_register_clk would be routed again``).
The edit now names the gated and ungated leaves whose sinks it moves, and the
router may route those again. The second start gave:

::

    edit: 9 flops on the ungated clock: u_return.dec_valid[0] clknet_leaf_0_clock_free (2.3 um, from clknet_leaf_0_return_clk), ...
    edit: 248 cells added
    eco: 567 nets to route again (567 with new pins, the rest on 248 new or resized cells), and 4142 neighbouring nets
    detailed route: 0 violations

The route took 47 minutes on 12 threads, against 31 minutes for the 3,010 nets
of run eco_02. The 4,709 nets lie within the goal of 7,600 and the 248 cells
within the goal of 310.

Repair
------

The edit's extraction gave:

::

    eco repair: before, setup -12.7 ps (TNS -12.7 ps), hold -28.4 ps

Setup is the counter path of run eco_02 (``deq_error_count[31]``, -14.5 ps
there), which the SLVT round closes. Hold misses at 11 scan inputs, all next
to the moved flops:

::

    u_return.dec_queue[0]$_DFFE_PP_/SI            -28.4 (from u_return.dec_valid[3])
    u_registers.reg_rdata[16]$_SDFFE_PN0P_/SI     -21.7
    u_return.enq_depth_q[57]$_DFF_P_/SI           -21.6
    u_return.dec_depth[33]$_DFFE_PP_/SI           -21.3
    u_return.spill_queue[3]$_DFFE_PP_/SI          -21.3
    u_return.spill_valid[3]$_SDFF_PP0_/SI         -16.9
    ...                                            (11 endpoints, TNS -150.1 ps)

At FF the ungated leaf reaches ``u_return.dec_valid[3]`` at 263.1 ps and the
return gate's leaf reaches its scan successor at 321.5 ps, so the moved flops
launch their scan outputs 58 ps early. The hold repair then stopped:

::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_return.dec_valid\[3\]$_SDFF_PP0_/QN'.

Repair buffers no load of a cell that is set untouchable, and every start
cell is. Three further starts made touchable the cells whose scan inputs
miss hold, then those within the 5 ps margin, then every cell on a path
within the margin, output buffers included. They stopped on the same error,
at ``u_return.dec_valid[1]`` twice and then at ``u_return.spill_valid[3]``,
so the cause is not only the untouchable flag and is not found.

Not done
--------

The repair, SLVT and final stages of the ECO, its GDS, every sign-off run of
``bac_top_eco``, the whole sign-off run of the frozen ``bac_top`` with the
mended shift SDC (its timing alone passed in shift at SS and FF: setup
+3,919.4 ps, hold +5.5 ps), flat timing and ``make checks`` on the ECO'd top.

The next step is a hold fix of the edit's own: a delay cell in each scan
connection next to a moved flop, placed by the edit, so that repair meets no
untouchable load. The moved flops' functional paths had no miss in the
edit's timing.
