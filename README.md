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

LAYOUT_PICTURE

The specification is in `doc/`: the plan with its sizes, floorplan and clocking
(`doc/plan.rst`), the ports, buses, registers and ordering rules
(`doc/interface.rst`), and the design review table (`doc/design_review.rst`).
Runs that decided something are recorded in `runs/`.

## Status

FIGURES_COMMIT

STATUS_TEXT

## Targets

TARGETS_TABLE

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
