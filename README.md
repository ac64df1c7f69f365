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

![bac_top after routing and the ECO (run eco_05, release 1.2): the strip logic (orange) and configuration banks (brown) on the west, four slices (light blue, their logic mid blue, record banks dark blue), the spine and vertical channel (light green) with their top cells (green), buses grey, pins red; supply straps left out](runs/bac_top.png)

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.

## Status

Release 1.2 is release 1.1's top with one ECO (*Niesen-BAC plan*, section
Error counter ECO). It makes the three error counters `ECC_CORRECTED`,
`ECC_UNCORRECTABLE` and `DEQ_ERRORS` writable and saturating, and mends three
faults of release 1.1. Its release run is eco_06 (`runs/release_1_2.rst`),
one `make -j4 signoff` from a clean checkout of commit a5a0edc:

- In a new clone with an empty build folder, one `make -j4 signoff
  SIGNOFF_FLAGS=--record` (14:14 to 18:49 UTC, 2026-12-27, exit status 0)
  built the slice, the frozen top and the ECO'd top to GDS and gave
  SIGNOFF PASS on `bac_slice`, the frozen `bac_top` and the ECO'd top
  `bac_top_eco`. It also passed `make eco-frozen` (all ten frozen views equal
  to release 1.1's), flat timing in both modes, the hand-off views and
  `make checks`. The ECO added 261 cells, moved or removed none and
  rerouted 4,915 nets.
- Every database of both levels, from floorplan to final, the final
  netlists, the Liberty, LEF and SDC views and the ECO'd top's flat timing
  reports have the same SHA-256 as those of run eco_05
  (`runs/eco_05_repairs_closed.rst`, commit ef75411, whose layout inputs
  a5a0edc keeps), the three sign-off runs and the checks printed the same
  results, and the run wrote the same figures to `runs/signoff.csv`. The targets table below therefore names
  eco_05, whose record explains the ECO's repair round.
- `signoff run --release` then passed on all three from that build (SIGNOFF
  PASS, with the locked limits and the 23 recorded figures of each
  compared), and `make handoff` wrote the views listed in
  `runs/handoff_manifest.tsv` (kept as `runs/release_1_2_manifest.tsv`),
  where the ECO'd top is handed over as `bac_top`. The GDS and SPEF files
  differ from eco_05's only in their dates.
- Run eco_04 (`runs/eco_04_repairs.rst`) stopped at the repair round on hold
  next to the nine moved clock sinks; eco_05 puts a hold cell at each of
  those scan inputs. Runs eco_02 and eco_03 built the error counter ECO
  alone (`runs/eco_02_error_counters.rst`, `runs/eco_03_clean_rebuild.rst`).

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
  unit (EC-2), and wins over the events of that edge (EC-1).
- `dec_valid`, `spill_valid` and `reg_ack` clear at the first edge that
  samples `rst_n` low also when their clock gate was closed at power-up or
  after scan shift (DR-45). Their nine flops now run on the ungated clock;
  opening the gates on the pin instead cannot meet timing, since the gates
  latch their enable at the root. `make check-reset-entry` starts the RTL
  from that state, and fails on release 1.1's.
- The pool limits reset to 0xFF000 and must not be set above it, so that a
  used count with the 2,772-cell admission reserve stays below `2**20`
  (DR-46, *Niesen-BAC interface*, section Threshold). `test=pools` fills the
  pools at full rate from the reset limits.
- The shift SDC holds scan enable at the scan flops' SE pins and leaves the
  clock gates' SE pins free, so that `clk` reaches every register and SRAM
  clock pin in `shift` (DR-47). `make check-shift-clocks` counts them, and
  fails on release 1.1's shift SDC, which is kept for the frozen top's
  hand-off view alone.
- The RTL and bench changes are the patches in `eco/`, which `make
  eco-sources` applies to a copy; `rtl/` and `tb/` stay as frozen. The ECO's
  edit adds 248 cells to the frozen final database with every start cell
  locked, removes or moves none, and moves nine clock sinks (EC-3); its repair
  round adds a hold cell at each of the 13 scan inputs next to those sinks
  that missed or came within 5 ps of hold. The hand-off takes the ECO'd top
  in place of the frozen one (EC-5). Its Liberty views
  carry the tree's clock tree paths at every corner (DR-41,
  `runs/top_14_views.rst`).
- `make formal` proves the SEC-DED checker at all 64 positions (DR-43) and
  the counters' same-cycle rule; both run in CI with their bad cases.

Open, and listed:

- The four slice `clk` pins arrive 15.4 ps apart at SS in release 1.2
  (15.7 ps in 1.1), against the plan's 10 ps (DR-40). The ECO keeps the
  frozen clock tree.
- The worst flop clock pin slew is 46.5 ps at TT, within the 60 ps limit; a
  leaf buffer drives 88 um of M2 to a flop 80 um from its cluster (DR-42).
  The fix changes the frozen tree.
- The slice's Liberty views understate its clock latency by 6.6 to 9.8 ps,
  because they were written with an ideal `clk` slew (DR-44). Flat timing,
  which reads the slice netlist, closes; the fix changes the frozen slice
  views.
- The bank-read mutant of the slice (DR-27) cannot be seen at the ports.
  With other random draws of mutants than sign-off's (seeds 2 to 5), the
  bench catches 20 to 26 of 30. The top's score, 26 of 30, sits at its bar.
- The reset run of the bench shows DR-45 only from some random starts (its
  Verilator seed 3 does); `make check-reset-entry` is the test that always
  does.
- `signoff/pending` is empty.

Hand-off notes: *Niesen-BAC integration* (`doc/integration.rst`), with the
slice port budgets (`doc/slice_budgets.rst`), flat timing
(`doc/flat_timing.rst`) and idle power (`doc/idle_power.rst`). Their tables
were written by `make doc-tables` from run eco_05 (commit ef75411), from the
ECO'd top's reports; run eco_06 rebuilt the flat timing reports byte for byte
and printed the same check results.

Sizes: the slice synthesizes to 8,342 cells and the top's own logic to
24,333 in release 1.1 and 23,997 with the ECO's patched RTL (23,724 in
release 1.0, before the slice counters), against the first
estimates of 22,000 and 16,000 (`runs/first_synthesis_sizes.rst`).

## Targets

Release 1.2's figures: the slice of release 1.1 (run slice_17, unchanged since release 1.0) and the ECO'd top (run eco_05, commit ef75411). The release run eco_06 (commit a5a0edc, from a clean checkout) built the same databases, netlists, Liberty, LEF and SDC views and flat timing reports byte for byte, printed the same check results and recorded the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, slice | 889 ps | WNS +8.4 ps, TNS 0, routed and extracted | slice_17 |
| Clock at SS, top | 889 ps | WNS +11.5 ps, TNS 0, routed and extracted | eco_05 |
| Hold, slice | 0 ps after 8 ps uncertainty | worst +7.8 ps at FF | slice_17 |
| Hold, top | 0 ps after 8 ps uncertainty | worst +5.5 ps at FF | eco_05 |
| Flat timing, both modes | closes at SS and FF | `func`: setup +8.4 ps at SS, hold +5.5 ps at FF; `shift`: setup +3.9 ns, hold +5.5 ps, every register and SRAM clock pin reached; request bus +359.1 ps setup at SS, return bus +41.8 ps hold at FF | eco_05 |
| Insertion delay | 595 ps | 512.9 ps at SS, flat over both levels | eco_05 |
| Skew over both levels | 100 ps | 78.2 ps at SS, 54.8 ps at FF, 62.7 ps at TT | eco_05 |
| Slice `clk` pins | one arrival within 10 ps (plan) | 215.0 to 230.4 ps at SS (15.4 ps), a miss (DR-40) | eco_05 |
| Clock pin slew | 60 ps at TT | top: worst 46.5 ps at TT over 3,443 flop clock pins (sign-off); inside the tree up to 98.4 ps at SS at a leaf buffer input, which no limit covers | eco_05 |
| Macro clock pin slew, flat | 60 ps at TT | worst 55.0 ps over the 68 SRAM clock pins (u_slice0/u_bank7), flops 46.5 ps, `make check-clock-slew` | eco_05 |
| Slice port budgets, top's use | inputs 320 ps late and 0 ps early, outputs 260 ps late and -25 ps early | request 297.9 ps (u_slice1), control 284.3 ps (u_slice1), return 246.1 ps (u_slice1) at SS; at FF every input arrives 20.5 ps or more after the mean edge and no return output must hold past it; release 1.0 took 480.8 ps and 271.1 ps and asked 63.4 ps of hold | eco_05 |
| Scan chains, flat | a pattern through every chain | 8 chains, 7,235 flops, no mismatch | eco_05 |
| Reset, four-state | no control output unknown after reset | every control output known in 400 cycles | eco_05 |
| Hold buffers | below 10% of cell area per level | slice 2.22%, top 2.47% | slice_17, eco_05 |
| SLVT share | at most 32% of cells | slice 0.24%, top 16.27% | slice_17, eco_05 |
| Idle power | at most 15% of full load | 11.9% (standard cells 3.874 of 32.678 mW, from the workload run on the final netlists with parasitics) | eco_05 |
| Slice utilization | 52% | 52.5% as routed | slice_17 |
| Slice outline | 1:1 to 1.3:1, at most 7,050 um² | 95.04 x 73.44 um (1.294:1), 6,979.7 um² | slice_17 |
| Top outline, channels | about 1.5:1, at most 12 um, at most 40,200 um² | 249.26 x 160.92 um (1.549:1), 40,112 um², spine 11.88 um, channel 12.00 um | eco_05 |
| Static IR drop | 3% shared: slice 0.5%, top 2.5% | slice 0.378% (VSS), 0.348% (VDD); top 1.71% (VSS), 1.55% (VDD) | slice_17, eco_05 |
| Decisions per cycle | at least 1.5 | 2.429 | bench test=workload |
| Dequeues per cycle | at least 1.5 | 2.378 | bench test=workload |
| Decision latency | at most 12 cycles | 11 uncontended, 12 when a sweep slot competes | bench test=latency |
| Coverage | 90% of lines and branches | top 100% / 99.03%, slice 100% / 100% | signoff coverage, eco_05, slice_17 |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 18 of 20; slice 29 of 30, 19 of 20 (release 1.0: 26, 17; 28, 19) | signoff mutants, eco_05, slice_17 |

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
| `make -j4 signoff` | both levels from a clean checkout to GDS, then the ECO'd top, the three whole `signoff` runs, `make eco-frozen`, flat timing, the hand-off views and `make checks`; 4 h 35 min with `-j4` on 15 cores from an empty build folder (run eco_06: 3 h 8 min to the frozen top's GDS, 67 minutes of ECO stages, then the ECO's sign-off run of 17 minutes; 46 minutes in run eco_05, where every layout stage was up to date), where the slice's sign-off runs beside the top's layout and the checks beside the top's sign-off. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv` |
| `make eco-final-report` | the ECO (error counters and the repairs) on the frozen top's final database: `eco-sources` applies the patches in `eco/` to a copy, `eco-edit`, `eco-repair` and `eco-vt` edit, repair and close it, then the final database, GDS and report |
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
