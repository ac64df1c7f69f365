Slice 07: macro clock pins on the register tree
===============================================

The slice's tree must reach its flops about 250 ps after the ``clk`` pin at
SS and its 16 macro clock pins 20 to 30 ps ahead of them. We took the macro
pins off the clock net before ``clock_tree_synthesis`` and hung them back on
afterwards. These runs were made on the outline of run 06 and decided the
structure of the tree.

The tree builder alone gave 948 flops in three levels of buffers, 142 ps
after the pin on average, so five BUFx4 stand between the pin and the root:

::

    [INFO CTS-0102]  Path depth 3 - 3
    clock tree: flops at 142.4 ps mean at SS from the tree alone
    clock tree: 5 root buffers, flops at 258.5 ps mean at SS

Each macro clock pin loads 25 fF, so the four pins of a channel take 100 fF.
A BUFx8 per channel, fed from a net of the register tree, was far too slow:

::

     4   31.8   39.7   52.5  709.0 v clkbuf_3_2_0_clk/Y (BUFx12_ASAP7_75t_L)
     4  101.6  129.3  101.4  810.4 v macro_clock_buffer_0/Y (BUFx8_ASAP7_75t_L)
                99.4   12.0  822.4 v u_bank0.u_macro/rclk (fakeregfile_128x64)

Every net inside the register tree is too late to feed the macro branch, so
the branch must leave the root chain. The attempts that followed, with a
BUFx16f per channel:

.. list-table::
   :header-rows: 1

   * - Branch
     - Macro pins ahead of the flops (ps)
     - Flops, mean (ps)
     - Fault
   * - BUFx8 per channel on the register tree
     - -85 to -77
     - 257
     - 130 ps slew at the pins
   * - Trunk beside the chain, straight to the channels
     - 13.9 to 31.3
     - 258.5
     - west and east channels 17 ps apart
   * - Trunk below the middle of the macro row, fed by a 60 um wire
     - 24.2 to 29.3
     - 286.8
     - the wire's load slowed the whole chain by 28 ps
   * - As above, one root buffer taken away at the pin end
     - -2.4 to 2.3
     - 242.3
     - on the narrower outline the tap fell on the pin's own net, so only the
       flops moved
   * - Trunk beside the chain, hub below the row's middle, channel buffers
     - 22.2 to 27.2
     - 262.5
     -

The last one is the flow's. The trunk buffer adds about 1 fF to the chain
wherever it taps it, so the tap and the trunk size (BUFx2 to BUFx12, LVT and
RVT) can be searched without moving the flops, and the hub's four wires match
in pairs. The search keeps the pair with all sixteen pins nearest the lead.

These leads are placement estimates. Run 09 found the routed, extracted lead
about 11 ps larger.

Not checked here: clock slew at TT, which sign-off checked in run 09.
