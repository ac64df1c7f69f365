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

Release 1.2 makes the three error counters `ECC_CORRECTED`,
`ECC_UNCORRECTABLE` and `DEQ_ERRORS` writable and saturating, as an ECO on
release 1.1's routed top (*Niesen-BAC plan*, section Error counter ECO). It
is built and signed off, but not released yet:

- Run eco_02, on a working build folder (scripts at commit d5e6fa8,
  `runs/eco_02_error_counters.rst`): `make` rebuilt the frozen design from
  the frozen RTL and scripts, `make eco-frozen` found every frozen view equal
  to release 1.1's (netlists, LEF, Liberty views and SDCs by SHA-256, both
  GDS files record by record without their dates), and the ECO stages ran on
  that top in 40 minutes. `signoff run --release` of `bac_top_eco` passed
  31 checks, `record` 23 of 23 compared. Flat timing over the ECO'd top
  closed in `func` and `shift` at SS and FF, `make checks` passed on the
  ECO'd top, and `make -j4 signoff` then ran whole on that build with every
  stage up to date: SIGNOFF PASS for `bac_slice` (29 checks), `bac_top` (30)
  and `bac_top_eco` (31).
- Run eco_03, meant as the release run, from a clean checkout of commit
  40bcf14 (`runs/eco_03_clean_rebuild.rst`): one `make -j4 signoff` rebuilt
  both levels to the frozen top's GDS in 3 h 7 min, the frozen top again equal to release 1.1's in all
  ten views, SIGNOFF PASS for `bac_slice` and `bac_top`, and the ECO stages
  gave the databases of eco_02 byte for byte. It stopped at the ECO's
  sign-off run: the `eco-signoff` rule did not build the patched copy and
  its synthesis, which the run reads. Commit ef1f9d6 adds that prerequisite,
  and CI now checks the prerequisites of every sign-off target against its
  configuration. The same build, continued at ef1f9d6 with every stage up
  to date, gave SIGNOFF PASS for all three, and `signoff run --release`
  passed on `bac_slice` (29 checks), `bac_top` (30) and `bac_top_eco` (31),
  each with `record` 23 of 23 compared. That is not a release run, since
  its layout was built at another commit.
- Open: the release run, one `make -j4 signoff` from a clean checkout at one
  commit with the fix, then `signoff run --release` on `bac_slice`,
  `bac_top` and `bac_top_eco` and `make handoff-record`. Until then the
  hand-off of record is release 1.1's, and the targets table below gives its
  figures.

Release 1.1 is built from commit 9d4f1a5 (runs slice_17 and top_14,
`runs/release_1_1.rst`), with SIGNOFF PASS on both levels and both release
runs passed; its manifest is `runs/release_1_1_manifest.tsv`. It stays
buildable from its commit, and this checkout rebuilds its top as the ECO's
start. Release 1.0 (commit fc195fc, runs slice_16 and top_11,
`runs/release_1_0.rst`) stays buildable from its commit.

What changes in release 1.2 (review items in `doc/design_review.rst`):

- The error counters take a written value and stop at 0xFFFFFFFF
  (*Niesen-BAC interface*, section Register port). A write lands at the edge
  that ends the `reg_ack` cycle, when the pool clock runs also on a parked
  unit (EC-2), and wins over the events of that edge (EC-1). The RTL and
  bench changes are the patches in `eco/`, which `make eco-sources` applies
  to a copy; `rtl/` and `tb/` stay as frozen.
- The ECO adds 183 cells to the frozen final database with every start cell
  locked, and removes or moves none (EC-3). The SLVT round swaps eight start
  cells to their twins and keeps every wire, so the ECO's own figure is
  sign-off's: setup +14.8 ps, hold +5.4 ps.
- The hand-off takes the ECO'd top in place of the frozen one (EC-5). Its
  Liberty views carry the tree's clock tree paths at every corner: the view
  writer leaves a slice's own tree out of the earliest and latest sink, so
  the figures are corrected after it (DR-41, `runs/top_14_views.rst`).
- `make formal` proves the SEC-DED checker at all 64 positions (DR-43) and
  the counters' same-cycle rule; both run in CI with their bad cases.

| Figure (run eco_02) | Frozen top (top_14) | ECO'd top |
|---|---|---|
| Setup at SS, hold at FF (sign-off) | +14.8 ps, +5.5 ps | +14.8 ps, +5.4 ps |
| Flat timing `func`, setup at SS and hold at FF | +8.4 ps, +5.5 ps | +8.4 ps, +5.4 ps |
| Cells added, removed, resized, moved (goals 230, 0, none, 0) | | 183, 0, 8, 0 |
| Nets rerouted (goal 5,600) | | 3,010 |
| Placed cells, standard cell area | 29,593, 3,974.0 um² | 29,776, 3,995.6 um² |
| SLVT share, hold buffer area | 15.87%, 2.49% | 16.1%, 2.47% |
| Power at TT, static IR drop | 268.4 mW, 1.71% | 268.4 mW, 1.71% |
| Mutants, all and control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Coverage, lines and branches | 100%, 98.99% | 100%, 99.03% |
| TT Liberty view, `clk` maximum rising clock tree path | 175.0 ps (wrong) | 376.4 ps |

Open, and listed:

- The release run of 1.2, as above: run eco_03 stopped at the ECO's
  sign-off run on a missing prerequisite.
- The four slice `clk` pins arrive 15.7 ps apart at SS, against the plan's
  10 ps (DR-40). The ECO keeps the frozen clock tree, so 1.2 has the same
  spread.
- The worst flop clock pin slew is 46.5 ps at TT, within the 60 ps limit; a
  leaf buffer drives 88 um of M2 to a flop 80 um from its cluster (DR-42).
  The fix changes the frozen tree.
- The slice's Liberty views understate its clock latency by 6.6 to 9.8 ps,
  because they were written with an ideal `clk` slew (DR-44). The top's
  corrected TT view therefore gives a latest clock pin of 376.4 ps against
  388.4 ps flat. Flat timing, which reads the slice netlist, closes; the fix
  changes the frozen slice views.
- The bank-read mutant of the slice (DR-27) cannot be seen at the ports.
  With other random draws of mutants than sign-off's (seeds 2 to 5), the
  bench catches 20 to 26 of 30; the survivors of those draws lie outside the
  changed logic.
- `signoff/pending` is empty.

Hand-off notes: *Niesen-BAC integration* (`doc/integration.rst`), with the
slice port budgets (`doc/slice_budgets.rst`), flat timing
(`doc/flat_timing.rst`) and idle power (`doc/idle_power.rst`). Their tables
were written by `make doc-tables` from run top_14; the target now reads the
ECO'd top's reports, for the release run of 1.2.

Sizes: the slice synthesizes to 8,342 cells and the top's own logic to
24,333 (23,724 in release 1.0, before the slice counters), against the first
estimates of 22,000 and 16,000 (`runs/first_synthesis_sizes.rst`).

## Targets

Release 1.1's figures (runs slice_17 and top_14); the ECO'd top's are in the
table under Status.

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

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
and on `bac_top_eco` (the patched copy of the RTL and bench), holds the ECO's
sign-off configuration to the frozen top's, checks that `make signoff`
builds every file that each sign-off configuration names before it runs
`signoff` on it (with a bad case), runs `make formal` (the SEC-DED
proof on the frozen RTL and the error counters' same-cycle rule on the
patched RTL, each after its bad case) and the view correction's small case,
the four-state reset simulation with its fault case on the frozen and the
patched RTL, the reset entry simulation from closed clock gates (the frozen
RTL as its fault case, then the patched RTL), the slice's flow through
global placement, `signoff run --early` on both levels (the slice on its
placed database, the top on its synthesized netlist), and the floorplan and
scan conformance check with its fault case.
It ends with a line `N passed, N failed` and takes about 12 minutes.

Other targets:

| Target | What it builds |
|---|---|
| `make -j4 signoff` | both levels from a clean checkout to GDS, then the ECO'd top, the three whole `signoff` runs, `make eco-frozen`, flat timing, the hand-off views and `make checks`; about 4 h 5 min with `-j4` on 15 cores (run eco_03: 3 h 7 min to the frozen top's GDS, 35 minutes of ECO stages, then the ECO's sign-off run of about 27 minutes), where the slice's sign-off runs beside the top's layout and the checks beside the top's sign-off. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` |
| `make eco-final-report` | the error counter ECO on the frozen top's final database: `eco-sources` applies the patches in `eco/` to a copy, `eco-edit`, `eco-repair` and `eco-vt` edit, repair and close it, then the final database, GDS and report |
| `make eco-frozen` | the rebuilt frozen top and slice against release 1.1's manifest and GDS records, after its bad case |
| `make eco-handoff` | the ECO'd top's GDS, LEF, Liberty, netlist, SPEF and SDCs; `make handoff` hands them over as `bac_top.*` |
| `make formal` | the SEC-DED proof and the error counter proof with their bad cases |
| `make slice-handoff` | `bac_slice` to GDS with its LEF, Liberty for SS, TT and FF, netlist, SPEF and SDCs |
| `make top-handoff` | the frozen `bac_top` to GDS with the same set of views |
| `make eco-flat-timing` | flat timing over the ECO'd top's and the slice's final netlists and SPEF, `func` and `shift`, at SS and FF (`make top-flat-timing` for the frozen top) |
| `make checks` | the project's own checks of the targets that `signoff` does not measure, on the slice and the ECO'd top |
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
- SymbiYosys (`sby`) with Yosys's ABC and Z3, for `make formal`.
- Python 3 and GNU make.
