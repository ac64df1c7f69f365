# Niesen-BAC

Niesen-BAC is the hybrid buffer admission unit of one packet-processing core of
a deep-buffer router. For every packet offered by the four ingress lanes it
decides whether the packet is stored on chip, spilled to HBM or dropped, and it
keeps the occupancy, head time and spill state of 4,096 queues. The top level,
`bac_top`, holds the lanes, steering, queue configuration (four 128x64
single-port SRAMs), thresholds, pool counters, HBM token buckets, timestamp and
register port. It surrounds four instances of the hardened partition
`bac_slice`, each of which owns 1,024 queues as SEC-DED records in eight 128x64
1R1W SRAMs. The design runs on one clock at 889 ps (1.125 GHz) in ASAP7.

![bac_top after routing: the strip of top logic and configuration banks on the west, four slices around the spine, the vertical channel between the slice columns](runs/bac_top.png)

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.

## Status

Not signed off. `bac_slice` has a SIGNOFF PASS (28 checks), and `bac_top` is
routed to GDS with a whole sign-off run that ends in SIGNOFF OPEN (26 checks
passed, four open). Every miss stands in `signoff/pending` with its figure.

The RTL of both levels is frozen at commit 6642c5d (see the plan, *RTL
freeze*). Figures below come from the runs named beside them: slice_13 and the
slice's repeated whole run from commit 6642c5d (the slice's layout is that of
commit 4d2214a), top_08 from commit 63ac068, top_09 from commit 8455032. Bench,
coverage and mutant figures come from the top's whole run of top_09. Timing and
power figures rest on the abstract SRAM views (one typical timing view) and are
estimates.

- Closed: the specification, the review table, the RTL of both levels (frozen),
  the reference model and the self-checking testbench (twelve runs on both
  levels, with coverage and mutants in CI), constraints by mode, both levels
  through GDS with scan, clock trees, routing and hand-off views, flat timing
  over both levels in both modes, the project's own checks on the final
  layouts (`make checks`), and `make signoff`, whose targets build both levels
  and run `signoff`, flat timing, the hand-off views and the own checks. Each of
  its steps has run on this build (the two whole sign-off runs by the same
  command, by hand), but `make signoff` has not yet run in one piece from a
  clean checkout.
- `bac_slice`: SIGNOFF PASS (`runs/slice_13_signoff_pass.rst`).
- `bac_top`: SIGNOFF OPEN. Open: static IR drop (7.7% against 2.3%), skew over
  both levels at SS (above 100 ps), and the items of `signoff/pending`
  (`runs/top_09_eco.rst`).
- Both levels are far below their planned sizes (`runs/first_synthesis_sizes.rst`):
  the slice synthesizes to about 8,400 cells (plan 22,000), the top's own logic
  to 23,724 cells with `NUM_CLASSES` set to 4 (plan 16,000).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, slice | 889 ps | WNS +8.4 ps, TNS 0, routed and extracted | slice_13 |
| Clock at SS, top | 889 ps | WNS -3.2 ps on 2 endpoints (TNS -5.6 ps), routed and extracted | top_09 |
| Hold, slice | 0 ps after 8 ps uncertainty | worst +7.8 ps at FF | slice_13 |
| Hold, top | 0 ps after 8 ps uncertainty | worst -24.9 ps at FF on one scan hop | top_09 |
| Flat timing, both modes | closes at SS and FF | `func`: setup -4.1 ps at SS (1 endpoint), hold -24.9 ps at FF (1 endpoint); `shift`: hold the same, setup +5.5 ns; request bus +133.5 ps setup at SS, return bus +7.6 ps hold at FF | top_09 |
| Insertion delay | 595 ps | 508.6 ps at SS, flat over both levels | top_09 |
| Skew over both levels | 100 ps | 112.7 ps at SS (open), 91.9 ps at FF, 89.9 ps at TT | top_09 |
| Slice `clk` pins | one arrival within 10 ps | 202.1 to 208.2 ps at SS | top_09 |
| Clock pin slew | 60 ps at TT | top: one flop clock pin at 96.0 ps (open) | top_09 |
| Scan chains, flat | a pattern through every chain | 8 chains, 7,171 flops, no mismatch | top_09 |
| Reset, four-state | no control output unknown after reset | every control output known in 400 cycles | top_09 |
| Hold buffers | below 10% of cell area per level | slice 2.22%, top 6.98% | slice_13, top_09 |
| SLVT share | at most 32% of cells | slice 0.24%, top 14.34% | slice_13, top_09 |
| Idle power | at most 15% of full load | 11.0% (standard cells 3.728 of 33.878 mW, from the workload run on the final netlists with parasitics) | top_09 |
| Slice utilization | 52% | 52.5% as routed | slice_13 |
| Slice outline | 1:1 to 1.3:1 | 95.04 x 73.44 um (1.294:1) | slice_08 |
| Top outline, channels | about 1.5:1, at most 12 um | 249.26 x 160.92 um (1.549:1), spine 11.88 um, channel 12.00 um | top_09 |
| Static IR drop | 3% shared: slice 0.7%, top 2.3% | slice 0.378% (VSS), 0.348% (VDD); top 7.72% (VSS), 7.08% (VDD) (open) | slice_13, top_09 |
| Decisions per cycle | at least 1.5 | 2.429 | bench test=workload |
| Dequeues per cycle | at least 1.5 | 2.378 | bench test=workload |
| Decision latency | at most 12 cycles | 11 uncontended, 12 when a sweep slot competes | bench test=latency |
| Coverage | 90% of lines and branches | top 100% / 98.98%, slice 100% / 100% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; slice 28 of 30, 19 of 20 | signoff mutants |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
the four-state reset simulation with its fault case, the slice's flow through
global placement, `signoff run --early` on both levels (the slice on its placed
database, the top on its synthesized netlist), and the floorplan and scan
conformance check with its fault case. It ends with a line `N passed, N failed`
and takes about 10 minutes.

Other targets:

| Target | What it builds |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs, flat timing and `make checks`; several hours |
| `make slice-handoff` | `bac_slice` to GDS with its LEF, Liberty for SS, TT and FF, netlist, SPEF and SDCs |
| `make top-handoff` | `bac_top` to GDS with the same set of views |
| `make top-flat-timing` | flat timing over both levels' final netlists and SPEF, `func` and `shift`, at SS and FF |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make top-report` | `bac_top` from synthesis through placement repair, with its timing report |

Build outputs go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes. The thread count of the flow is
fixed in the Makefile, and it is part of each stage's command, so results
repeat.

## Tools

The machine must provide these, which the project does not install:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a level off.
- OpenROAD, OpenSTA, Yosys with `read_slang`, and OpenROAD-flow-scripts with
  its ASAP7 platform in `$FLOW_HOME`.
- Verilator and Icarus Verilog.
- Python 3 and GNU make.
