Slice 14: macro clock slew, final slice
=======================================

Sign-off's clock check holds the slew at the flops' clock pins to 60 ps at
TT, and it counts only flops (``0 of 948 pins over``). We measured the 16
macro clock pins of run 13 ourselves, one corner a session, on the extracted
layout:

::

    macro clock pin slew TT: 63.817257
    macro clock pin slew SS: 90.854546

Each channel's BUFx16f drives the four pins of a pair (100 fF), and the trim
had moved the channel buffers to RVT. They are now BUFx24, and the flow's
final report gives the worst macro clock pin slew at SS. The tree and the
trim needed no other change:

::

    clock tree: macro pins 23.2 to 28.2 ps ahead of the flops as placed, BUFx4_ASAP7_75t_R trunk from clock_delay_net_110882268
    clock trim: macro pins 19.3 to 22.9 ps ahead of the flops as routed
    clock trim: macro pins 24.0 to 28.0 ps ahead with trunk SL, hub L, channels R
    macro clock pin slew TT: 55.034641

The whole sign-off run on this layout, with ``--record``, passed:

::

    setup/func/SS 0.008424 ns (at least 0), deq_bank_c6[2]$_DFF_P_/QN to deq_read_c7[46]$_DFF_P_/D
    hold/func/FF 0.007763 ns (at least 0), enq_spill_ok_c7$_DFF_P_/QN to deq_length_c6[3]$_DFF_P_/SI
    drop/VDD 0.34829 % (at most 0.7), 2.44 mV at u_bank7.u_macro (90.532, 56.208)
    clock_latency_ns 0.2540, clock_skew_ns 0.0245, port_skew_ns 0.0139, clock_slew_ps 16.3
    utilisation_pct 52.50, drc_violations 0, router_violations 0
    SIGNOFF PASS bac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 13
     - Run 14
   * - WNS / TNS at SS (ps)
     - 0 or better
     - +9.7 / 0
     - +8.4 / 0
   * - Worst hold at FF (ps)
     - 0 or better
     - +9.2
     - +7.8
   * - Flops from the ``clk`` pin at SS (ps)
     - 250 +/- 30
     - 243.3 to 266.1
     - 243.5 to 268.0, mean 254.0
   * - Macro clock pins ahead of the flops at SS (ps)
     - 20 to 30
     - 24.0 to 26.4
     - 24.0 to 28.0
   * - Macro clock pin slew at TT (ps)
     - 60
     - 63.8
     - 55.0
   * - Skew at SS / FF, flops and macro pins (ps)
     -
     - 39.2 / 28.2
     - 42.0 / 25.0
   * - Utilization as routed
     - 52%
     - 52.5%
     - 52.5%
   * - Hold buffers, of cell area
     - under 10%
     - 2.22%
     - 2.22%
   * - SLVT share
     - at most 32%
     - 0.3%
     - 0.2%
   * - IR drop, VDD / VSS
     - 0.7%
     - 0.348% / 0.378%
     - 0.348% / 0.378%

At FF the macro pins lead the flops by only 8.1 to 11.7 ps, since the
specification sets the lead at SS alone. The macro clock slew at SS is 73.5
ps, and no bar applies there. Figures that touch the record banks rest on
their typical-only abstract and are estimates. Not checked by sign-off: the
macro clock pins' slew, which this record measured.
