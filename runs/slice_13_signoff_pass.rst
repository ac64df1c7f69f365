Slice 13: whole sign-off run passes
===================================

With extraction in a session of its own, the build of run 12 was made again
from its flow. The tree stage came out bit for bit the same, so every later
stage up to fill was reused, and the trim chose the same Vt:

::

    clock trim: macro pins 22.3 to 24.6 ps ahead of the flops as routed
    clock trim: macro pins 24.0 to 26.4 ps ahead with trunk SL, hub SL, channels R

``signoff run signoff/bac_slice.toml --out build/bac_slice/signoff_full
--record`` ran every group, in both modes at SS, TT and FF:

::

    PASS  routing      6 of 6 items passed, 62 s
    PASS  slack        36 of 36 items passed, 70 s
    PASS  clocks       10 of 10 items passed, 202 s
    PASS  ir           2 of 2 items passed, 347 s
    PASS  drc          3 of 3 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 452 s
    SIGNOFF PASS bac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

From ``report.json``:

::

    setup/func/SS 0.009677 ns (at least 0), deq_bank_c6[2]$_DFF_P_/QN to deq_read_c7[46]$_DFF_P_/D
    hold/func/FF 0.00918 ns (at least 0), enq_spill_ok_c7$_DFF_P_/QN to deq_length_c6[3]$_DFF_P_/SI
    setup_slack_shift_SS_ns 5.603967
    clock_latency_ns 0.2533, clock_skew_ns 0.02275, port_skew_ns 0.01254, clock_slew_ps 15.7
    utilisation_pct 52.49, ir_drop_pct 0.378 (VSS; VDD 0.348), power_mw 60.19 (57.36 of it macros)
    drc_violations 0, drc_stock_markers 10905, router_violations 0

The flow's own report on the same layout (clock arrivals midway between
early and late, so without derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 13
   * - WNS / TNS at SS (ps)
     - 0 or better
     - +9.7 / 0
   * - Worst hold at FF (ps)
     - 0 or better
     - +9.2
   * - Flops from the ``clk`` pin at SS (ps)
     - 250 +/- 30
     - 243.3 to 266.1, mean 253.3
   * - Macro clock pins ahead of the flops at SS (ps)
     - 20 to 30
     - 24.0 to 26.4
   * - Skew at SS / FF, flops and macro pins (ps)
     -
     - 39.2 / 28.2
   * - Utilization as routed
     - 52%
     - 52.5%
   * - Outline
     - 1:1 to 1.3:1
     - 95.04 x 73.44 um, 1.294:1
   * - Hold buffers, of cell area
     - under 10%
     - 2.22%
   * - SLVT share
     - at most 32%
     - 0.3%
   * - Global route overflow, DRC markers
     - 0, 0
     - 0, 0

The setup margin is thin. The worst path is still the dequeue's bank select
of run 11 (``deq_bank_c6`` through the bank read-data select and the ECC
syndrome into ``deq_read_c7``), whose register drives 19 loads through one
inverter. Repair moved it to SLVT rather than sizing it up. Every figure that
touches the record banks rests on their typical-only abstract and is an
estimate, power and IR drop included. The bench ran through the top's bench,
with all four slices as RTL.
