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

![bac_top after routing (run top_10): the strip logic (orange) and configuration banks (brown) on the west, four slices (light blue, their logic mid blue, record banks dark blue), the spine and vertical channel (light green) with their top cells (green), buses grey, pins red; supply straps left out](runs/bac_top.png)

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.

## Status

Release 1.0 is commit fc195fc. One `make -j4 signoff` from a clean checkout
of that commit, with an empty build folder, ran in 3 h 19 min (13:52 to
17:12 UTC on 2026-12-25, run slice_16 and top_11, `runs/release_1_0.rst`)
and gave a SIGNOFF PASS for `bac_slice` and for `bac_top`, flat timing over
both levels closed in `func` and `shift` at SS and FF, and `make checks`
passed. `signoff run --release` then passed on both levels at the same
checkout, and `make handoff` wrote the views whose manifest is
`runs/handoff_manifest.tsv`. That release stays buildable from its commit.
The targets table below gives its figures unless a row names another run.

Release 1.1 is in progress. The top has been rebuilt once on the changes so
far, as run top_12 at commit a95bd5a (`runs/top_12_slice_budgets.rst`), with
the slice of release 1.0 unchanged. Run top_12 is not a release, and no
clean `make signoff` has been run since release 1.0.

- Closed in run top_12: the top keeps its side of the slice port budgets at
  all four slices (`make check-slice-budgets`, new in `make checks`, which
  release 1.0 fails), by a copy of the `now` counter for each slice, budget
  views of the slice in the top's flow and 60 um repeaters (*Niesen-BAC
  plan*, section Slice port budgets, review item DR-24).
  `spill_credit_ready` is constrained at its own 400 ps. The ECO reroutes
  only the nets whose pins or cells moved. The SRAM clock pins of the flat
  design are held to 60 ps at TT by `make check-clock-slew`. Sign-off of
  top_12 gave SIGNOFF PASS (29 checks) once the slice's own run had been
  repeated after the top's RTL change, and flat timing closed.
- Closed in the bench: two of the ten mutants that survived release 1.0
  are now caught (DR-26, DR-31), and the other eight are listed as
  equivalent or unreachable at the ports with their reasons (DR-25, DR-27
  to DR-30, DR-32 to DR-34).
- Open: idle power was 15.8% of full load in top_12, against 15%, because
  the slice counters spread the ungated clock tree (DR-39, the one row in
  `signoff/pending`). The counters are now held by the timestamp, and on
  top_12's floorplan that tree took 21 leaf buffers at the tree stage
  against 329, with idle power at 11.5% on placement parasitics, but no
  routed layout has been made from it. The gap between
  the ECO's own figure and the extraction remains (DR-36). The
  configuration banks lead the flops by 5.4 to 21.1 ps; the plan derives
  that this is enough, and a branch of their own stopped global routing
  (DR-37). The release run, the release sign-off runs and the hand-off of
  1.1 are still to come.
- Hand-off notes: *Niesen-BAC integration* (`doc/integration.rst`), with the
  slice port budgets (`doc/slice_budgets.rst`), flat timing
  (`doc/flat_timing.rst`) and idle power (`doc/idle_power.rst`). Their tables
  are written by `make doc-tables`. The slice budget tables come from run
  top_11 (release 1.0), whose use of the budgets they show failing. The
  hand-off manifest of the release views is `runs/handoff_manifest.tsv`.
- Sizes: the slice synthesizes to 8,342 cells and the top's own logic to
  23,724 in release 1.0 (24,333 with the slice counters in top_12), against
  the first estimates of 22,000 and 16,000 (`runs/first_synthesis_sizes.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, slice | 889 ps | WNS +8.4 ps, TNS 0, routed and extracted | slice_15 = slice_16 |
| Clock at SS, top | 889 ps | WNS +15.1 ps, TNS 0, routed and extracted | top_10 = top_11 |
| Hold, slice | 0 ps after 8 ps uncertainty | worst +7.8 ps at FF | slice_15 = slice_16 |
| Hold, top | 0 ps after 8 ps uncertainty | worst +4.7 ps at FF | top_10 = top_11 |
| Flat timing, both modes | closes at SS and FF | `func`: setup +8.4 ps at SS, hold +4.7 ps at FF; `shift`: setup +5.6 ns, hold +4.7 ps; request bus +174.6 ps setup at SS, return bus +11.4 ps hold at FF | top_10 = top_11 |
| Insertion delay | 595 ps | 506.8 ps at SS, flat over both levels | top_10 = top_11 |
| Skew over both levels | 100 ps | 68.0 ps at SS, 64.1 ps at FF, 61.4 ps at TT | top_10 = top_11 |
| Slice `clk` pins | one arrival within 10 ps | 217.2 to 225.9 ps at SS (8.7 ps) | top_10 = top_11 |
| Clock pin slew | 60 ps at TT | top: worst 23.5 ps at TT over 3,379 flop clock pins (sign-off); inside the tree up to 174 ps at a leaf buffer input, which no limit covers | top_10 = top_11 |
| Macro clock pin slew, flat | 60 ps at TT | worst 55.0 ps over the 68 SRAM clock pins (u_slice0/u_bank7), flops 41.2 ps, `make check-clock-slew` | top_12 |
| Slice port budgets, top's use | inputs 320 ps late and 0 ps early, outputs 260 ps late and -25 ps early | request 294.9 ps (u_slice1), return 254.8 ps (u_slice3) at SS; at FF every input arrives 17.2 ps or more after the mean edge and no return output must hold past it; release 1.0 took 480.8 ps and 271.1 ps and asked 63.4 ps of hold | top_12 |
| Scan chains, flat | a pattern through every chain | 8 chains, 7,171 flops, no mismatch | top_10 = top_11 |
| Reset, four-state | no control output unknown after reset | every control output known in 400 cycles | top_10 = top_11 |
| Hold buffers | below 10% of cell area per level | slice 2.22%, top 2.46% | slice_15 = slice_16, top_10 = top_11 |
| SLVT share | at most 32% of cells | slice 0.24%, top 15.36% | slice_15 = slice_16, top_10 = top_11 |
| Idle power | at most 15% of full load | 11.8% (standard cells 3.843 of 32.603 mW, from the workload run on the final netlists with parasitics); 15.8% in top_12, a miss | top_10 = top_11 |
| Slice utilization | 52% | 52.5% as routed | slice_15 = slice_16 |
| Slice outline | 1:1 to 1.3:1, at most 7,050 um² | 95.04 x 73.44 um (1.294:1), 6,979.7 um² | slice_15 = slice_16 |
| Top outline, channels | about 1.5:1, at most 12 um, at most 40,200 um² | 249.26 x 160.92 um (1.549:1), 40,111 um², spine 11.88 um, channel 12.00 um | top_10 = top_11 |
| Static IR drop | 3% shared: slice 0.5%, top 2.5% | slice 0.378% (VSS), 0.348% (VDD); top 1.71% (VSS), 1.55% (VDD) | slice_15 = slice_16, top_10 = top_11 |
| Decisions per cycle | at least 1.5 | 2.429 | bench test=workload |
| Dequeues per cycle | at least 1.5 | 2.378 | bench test=workload |
| Decision latency | at most 12 cycles | 11 uncontended, 12 when a sweep slot competes | bench test=latency |
| Coverage | 90% of lines and branches | top 100% / 98.98%, slice 100% / 100% | signoff coverage, top_10 = top_11, slice_15 = slice_16 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 18 of 20; slice 29 of 30, 19 of 20 (release 1.0: 26, 17; 28, 19) | signoff mutants with the bench of this commit, after top_12 |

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
| `make -j4 signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs, flat timing, the hand-off views and `make checks`; 3 h 19 min with `-j4` on 15 cores (release 1.0), where the slice's sign-off runs beside the top's layout and the checks beside the top's sign-off. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` |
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
