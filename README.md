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

![bac_top after routing (run top_14, release 1.1): the strip logic (orange) and configuration banks (brown) on the west, four slices (light blue, their logic mid blue, record banks dark blue), the spine and vertical channel (light green) with their top cells (green), buses grey, pins red; supply straps left out](runs/bac_top.png)

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.

## Status

Release 1.1 is built from commit 9d4f1a5; the commits after it add only the
release run's records and documents (`git diff 9d4f1a5 -- rtl constraints
flow scripts tests signoff/*.toml` is empty). One `make -j4 signoff` from a
clean checkout of 9d4f1a5, with an empty build folder, ran in 3 h 22 min
(04:42 to 08:04 UTC on 2026-12-26, runs slice_17 and top_14,
`runs/release_1_1.rst`) and gave a SIGNOFF PASS for `bac_slice` (28 checks)
and for `bac_top` (29 checks), flat timing over both levels closed in
`func` and `shift` at SS and FF, and `make checks` passed, the slice budget
check included. `signoff run --release` then passed on both levels at the
same checkout (29 and 30 checks, lock and record compared), and
`make handoff` wrote the views whose manifest is
`runs/handoff_manifest.tsv`. The targets table below gives that run's
figures. Release 1.0 (commit fc195fc, runs slice_16 and top_11,
`runs/release_1_0.rst`) stays buildable from its commit.

What changed from release 1.0 (review items in `doc/design_review.rst`):

- The top keeps its side of the slice port budgets at all four slices (DR-24):
  a 16-bit copy of the `now` counter for each slice, held beside `now` at the
  strip's end of the spine, budget views of the slice in the top's flow, and
  60 um repeaters (*Niesen-BAC plan*, section Slice port budgets).
  `make check-slice-budgets` is part of `make checks`; release 1.0 fails it
  (480.8 ps of 320, 271.1 of 260, 63.4 ps of hold against 25), release 1.1
  passes it (295.7, 248.8, none).
- `spill_credit_ready` is constrained at its own 400 ps (DR-35).
- The ECO reroutes only the nets whose pins or cells moved (DR-36): 200 and
  55 nets in top_14, against 11,691 and 6,901 neighbour nets cleared in
  top_10.
- `make check-clock-slew` holds the 68 SRAM clock pins of the flat design to
  60 ps at TT (DR-38). The configuration banks' measured clock lead is
  derived as enough in the plan (DR-37).
- The bench kills two more mutants (DR-26, DR-31); the other eight survivors
  of release 1.0 are listed as equivalent or unreachable at the ports, with
  their reasons (DR-25, DR-27 to DR-30, DR-32 to DR-34).
- The slice is unchanged: its databases, netlists and views are those of
  release 1.0 byte for byte.

Open, and listed:

- The four slice `clk` pins arrive 15.7 ps apart at SS, against the plan's
  10 ps (DR-40). Skew over both levels, flat timing and every slice budget
  pass with it. The tree is balanced on wires estimated from placement, and
  the routed repeater wires of the far slice's clock chain carry more
  capacitance than estimated.
- The TT Liberty view of `bac_top` gives a rising maximum clock tree path of
  175.0 ps for `clk`, against the tree's 388.4 ps (DR-41); the SS and FF
  views are in line with the tree.
- The ECO's own slack estimate and the extraction still differ by up to
  54 ps (DR-36); the SLVT stage, which keeps every wire, closes timing.
- The bank-read mutant of the slice (DR-27) cannot be seen at the ports, and
  sign-off's design check refuses a probe inside the design.
- `signoff/pending` is empty.

Hand-off notes: *Niesen-BAC integration* (`doc/integration.rst`), with the
slice port budgets (`doc/slice_budgets.rst`), flat timing
(`doc/flat_timing.rst`) and idle power (`doc/idle_power.rst`). Their tables
are written by `make doc-tables` from run top_14.

Sizes: the slice synthesizes to 8,342 cells and the top's own logic to
24,333 (23,724 in release 1.0, before the slice counters), against the first
estimates of 22,000 and 16,000 (`runs/first_synthesis_sizes.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, slice | 889 ps | WNS +8.4 ps, TNS 0, routed and extracted | slice_17 |
| Clock at SS, top | 889 ps | WNS +14.8 ps, TNS 0, routed and extracted | top_14 |
| Hold, slice | 0 ps after 8 ps uncertainty | worst +7.8 ps at FF | slice_17 |
| Hold, top | 0 ps after 8 ps uncertainty | worst +5.5 ps at FF | top_14 |
| Flat timing, both modes | closes at SS and FF | `func`: setup +8.4 ps at SS, hold +5.5 ps at FF; `shift`: setup +5.6 ns, hold +5.5 ps; request bus +360.6 ps setup at SS, return bus +41.6 ps hold at FF | top_14 |
| Insertion delay | 595 ps | 513.8 ps at SS, flat over both levels | top_14 |
| Skew over both levels | 100 ps | 78.7 ps at SS, 56.7 ps at FF, 64.9 ps at TT | top_14 |
| Slice `clk` pins | one arrival within 10 ps (plan) | 215.4 to 231.1 ps at SS (15.7 ps), a miss (DR-40) | top_14 |
| Clock pin slew | 60 ps at TT | top: worst 46.5 ps at TT over 3,443 flop clock pins (sign-off); inside the tree up to 98.4 ps at SS at a leaf buffer input, which no limit covers | top_14 |
| Macro clock pin slew, flat | 60 ps at TT | worst 55.0 ps over the 68 SRAM clock pins (u_slice0/u_bank7), flops 46.5 ps, `make check-clock-slew` | top_14 |
| Slice port budgets, top's use | inputs 320 ps late and 0 ps early, outputs 260 ps late and -25 ps early | request 295.7 ps (u_slice3), control 279.6 ps (u_slice1), return 248.8 ps (u_slice1) at SS; at FF every input arrives 20.5 ps or more after the mean edge and no return output must hold past it; release 1.0 took 480.8 ps and 271.1 ps and asked 63.4 ps of hold | top_14 |
| Scan chains, flat | a pattern through every chain | 8 chains, 7,235 flops, no mismatch | top_14 |
| Reset, four-state | no control output unknown after reset | every control output known in 400 cycles | top_14 |
| Hold buffers | below 10% of cell area per level | slice 2.22%, top 2.49% | slice_17, top_14 |
| SLVT share | at most 32% of cells | slice 0.24%, top 15.87% | slice_17, top_14 |
| Idle power | at most 15% of full load | 11.8% (standard cells 3.850 of 32.667 mW, from the workload run on the final netlists with parasitics) | top_14 |
| Slice utilization | 52% | 52.5% as routed | slice_17 |
| Slice outline | 1:1 to 1.3:1, at most 7,050 um² | 95.04 x 73.44 um (1.294:1), 6,979.7 um² | slice_17 |
| Top outline, channels | about 1.5:1, at most 12 um, at most 40,200 um² | 249.26 x 160.92 um (1.549:1), 40,112 um², spine 11.88 um, channel 12.00 um | top_14 |
| Static IR drop | 3% shared: slice 0.5%, top 2.5% | slice 0.378% (VSS), 0.348% (VDD); top 1.71% (VSS), 1.55% (VDD) | slice_17, top_14 |
| Decisions per cycle | at least 1.5 | 2.429 | bench test=workload |
| Dequeues per cycle | at least 1.5 | 2.378 | bench test=workload |
| Decision latency | at most 12 cycles | 11 uncontended, 12 when a sweep slot competes | bench test=latency |
| Coverage | 90% of lines and branches | top 100% / 98.99%, slice 100% / 100% | signoff coverage, top_14, slice_17 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 18 of 20; slice 29 of 30, 19 of 20 (release 1.0: 26, 17; 28, 19) | signoff mutants, top_14, slice_17 |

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
| `make -j4 signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs, flat timing, the hand-off views and `make checks`; 3 h 22 min with `-j4` on 15 cores (release 1.1; 3 h 19 min for release 1.0), where the slice's sign-off runs beside the top's layout and the checks beside the top's sign-off. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` |
| `make slice-handoff` | `bac_slice` to GDS with its LEF, Liberty for SS, TT and FF, netlist, SPEF and SDCs |
| `make top-handoff` | `bac_top` to GDS with the same set of views |
| `make top-flat-timing` | flat timing over both levels' final netlists and SPEF, `func` and `shift`, at SS and FF |
| `make checks` | the project's own checks of the targets that `signoff` does not measure |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode in `build/handoff`, with a SHA-256 manifest; `make handoff-record` copies the manifest to `runs/` |
| `make doc-tables DOC_RUN=top_NN` | the result tables of the hand-off notes, from the flat timing and check reports |
| `make top-budget-views` | the slice's budget views, on which the top is laid out: its timing models at SS and FF with the port arcs set from its budgets and the mean edge of its flops |
| `make top-report` | `bac_top` from synthesis through placement repair, with its timing report |

Build outputs go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes. The thread count of the flow is
fixed in the Makefile, and it is part of each stage's command, so results
repeat. The detailed router alone runs on 12 threads: the slice's route gave
the same wires at 6 and 12 threads.

## Tools

The machine must provide these, which the project does not install:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a level off.
- OpenROAD, OpenSTA, Yosys with `read_slang`, and OpenROAD-flow-scripts with
  its ASAP7 platform in `$FLOW_HOME`.
- Verilator and Icarus Verilog.
- Python 3 and GNU make.
