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

![bac_slice after routing: eight record banks along the north edge in mirrored pairs, logic below](runs/bac_slice.png)

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`.

## Status

Figures below come from the runs named beside them, recorded in `runs/`. Slice
figures come from commit 4d2214a, top figures from commit bd0995f.
Bench, coverage and mutant figures come from commit dff9a97.
Every timing and power figure rests on the abstract SRAM views (one typical
timing view) and is an estimate.

Not signed off. `bac_slice` has a SIGNOFF PASS (run slice_13, 27 checks passed);
`bac_top` has none yet, so the design is not signed off.

- Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
  table, the full RTL of both levels, the reference model and the self-checking
  testbench (twelve runs, passing on both levels, with coverage and mutants),
  constraints by mode for both levels, and both levels placed on their designed
  floorplans with placed timing within 5% of the period at SS.
- `bac_slice` is routed to GDS with its views for the top, and its whole
  sign-off run passes (`runs/slice_13_signoff_pass.rst`).
- Open: the top's clock tree, routing and GDS, the top's whole sign-off run,
  flat timing over both levels, the project's own checks on the final layouts
  (scripts in `scripts/checks/`, targets `make checks`), and RTL freeze.
- Both levels are far below their planned sizes (`runs/first_synthesis_sizes.rst`):
  the slice synthesizes to about 8,400 cells (plan 22,000), the top's own logic
  to 23,417 cells with `NUM_CLASSES` set to 4 (plan 16,000).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, slice | 889 ps | WNS +8.4 ps, TNS 0, routed and extracted | slice_13 |
| Clock at SS, top | 889 ps | WNS +14.9 ps placed, ideal clocks, slice views from its placed database | top_05 |
| Hold at FF, slice | 8 ps uncertainty | worst +7.8 ps, routed | slice_13 |
| Hold at FF, top | 8 ps uncertainty | not measured after a clock tree | open |
| Flat timing, both modes | closes | not run | open |
| Insertion delay | 595 ps | slice clk pin to flops 243.5 to 268.0 ps at SS; flat figure not measured | slice_13 |
| Skew over both levels | 100 ps | within the slice 42 ps at SS (flops and macro pins); flat figure not measured | slice_13 |
| Hold buffers | below 10% of cell area per level | slice 2.22%; top not measured | slice_13 |
| SLVT share | at most 32% of cells | slice 0.2%; top 14.0% placed | slice_13, top_05 |
| Idle power | at most 15% of full load | not measured | open |
| Slice utilization | 52% | 52.5% as routed | slice_13 |
| Slice outline | 1:1 to 1.3:1 | 95.04 x 73.44 um (1.294:1) | slice_08 |
| Top outline, channels | about 1.5:1, at most 12 um | 1.53:1 with 12 um channels on the earlier slice outline | top_05 |
| Static IR drop | 3% shared: slice 0.7%, top 2.3% | slice 0.378% (VSS), 0.348% (VDD); top not measured | slice_13 |
| Decisions per cycle | at least 1.5 | 2.429 | bench test=workload |
| Dequeues per cycle | at least 1.5 | 2.378 | bench test=workload |
| Decision latency | at most 12 cycles | 11 uncontended, 12 when a sweep slot competes | bench test=latency |
| Coverage | 90% of lines and branches | top 100% / 98.98%, slice 100% / 100% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; slice 28 of 30, 19 of 20 | signoff mutants |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench` (with mutants) on both levels,
the slice's flow through global placement, `signoff run --early` on both levels
(the slice on its placed database, the top on its synthesized netlist), and the
floorplan and scan conformance check with its fault case. It ends with a line
`N passed, N failed`.

Other targets:

| Target | What it builds |
|---|---|
| `make slice-place-repair` | `bac_slice` from synthesis through placement repair |
| `make top-report` | `bac_top` from synthesis through placement repair, with its timing report |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |

Build outputs go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Tools

The machine must provide these, which the project does not install:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a level off.
- OpenROAD, OpenSTA, Yosys with `read_slang`, and OpenROAD-flow-scripts with
  its ASAP7 platform in `$FLOW_HOME`.
- Verilator and Icarus Verilog.
- Python 3 and GNU make.
