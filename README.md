# Rectorite-PCA

Rectorite-PCA is the pulse-to-pulse coherence analyzer of a four-channel
radar transmitter test instrument, on IHP SG13G2 at 130 MHz. Four hardened
channel partitions (`pca_channel`) align every transmitted pulse to a running
coherent-average reference and store 16 measurement gates per pulse in a
double-buffered corner-turn memory. The top (`pca_top`) reads each channel's
gate columns through a 64-point slow-time FFT, accumulates bin power over a
programmed number of CPIs in eight SRAM banks, and streams per-gate
zero-Doppler and peak-sideband power to the reporting block. Registers sit
behind AXI4-Lite.

<img src="doc/images/pca_top_routed.png" alt="Routed top level" width="300">

*The routed top of run R10: the four channel partitions in one column, the
accumulator SRAMs at the east edge, the AXI and result ports on the north
and east.*

**Release 1.0.** Release 1.0 is tagged `v1.0`. It rests on run R12:
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean checkout
of commit `0eeb06b`, whose flow the release keeps. R12 passed the
release bars at both levels and rebuilt the layout of the signed-off run
R10 with every sign-off and measurement figure unchanged, so the figures
below, made in R10, are those of the release. The views for chip
integration come from R12 (`make handoff HANDOFF_RUN=R12`, the integration
notes, section 7).

**Signed off.** One `make signoff` from a clean clone of commit `ee60a59`
(run R10) gave SIGNOFF PASS at both levels, in the modes `func` and `shift`
at the slow, typical and fast corners, with DRC (extra rules included) and
LVS clean, and every project measurement passed. The same databases passed
the release bars (`signoff run --release`, run R11). The RTL is frozen at
commit `f0ef263`.

**Open.**
- The die is 8.78 mm2, within the 8.8 mm2 goal but 1.78 mm2 above the
  7.0 mm2 of the requirements' size estimate, because `LANES = 2` is the
  least lane count and places 195,600 cells against the 125,000 estimated
  (`signoff/pending`, specification 9.3).
- The top's global route leaves one track over capacity on one Metal5
  gcell edge; detailed routing resolves it without a marker.
- One `core_clk` leaf buffer of the routed top drives no load (finding
  RF-8); it costs power only and stays, since no layout change is made
  for the release.
- Two surviving mutants are weaknesses of the testbench (a channel's 512th
  pulse, and periods of two channels out of step); they are listed in
  [tb/README.rst](tb/README.rst) and need a run that the next sign-off
  would include.
- Metal density was not checked, and the block carries no metal fill.

## Targets and results

Each target of the specification is listed against its measured figure,
with the run record (in `runs/`) and the commit that made it. Slow corner
unless stated.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Pulse interval (bench) | 320 cycles | 320 cycles at LANES = 2 | R10, `ee60a59` | met |
| Result latency, last column read to east port | 90 cycles | 88 cycles (bench bound) | R10, `ee60a59` | met |
| Setup and hold, partition, both modes and corners | 0 ns | setup 0.000, hold +0.084 ns | R10, `ee60a59` | met |
| Setup and hold, top (partition views), both modes and corners | 0 ns | setup 0.000, hold +0.067 ns | R10, `ee60a59` | met |
| Setup on flip-flops and SRAMs apart from latch borrowing, func | 0 ns | flip-flops 0.459 ns partition, 0.121 ns top; SRAMs 4.529 and 0.829 ns | R10, `ee60a59` | met (own script) |
| Largest latch borrow against the open phase, func | within the phase | 1.361 ns (35%) partition, 1.162 ns (30%) top | R10, `ee60a59` | met (own script) |
| Setup and hold, flat, both modes and corners | 0 ns | setup 0.000, hold +0.071 ns (shift, fast) | R10, `ee60a59` | met (own script) |
| `core_clk` insertion delay | 5.1 ns | 3.19 ns flat | R10, `ee60a59` | met (own script) |
| Skew outside scheduled offsets | 0.6 ns | 0.32 ns flat | R10, `ee60a59` | met (own script) |
| Partition clock pins, spread | 0.15 ns | 0.036 ns | R10, `ee60a59` | met (own script) |
| Offset CT, corner-turn SRAMs | 0.7 ns, within 0.15 | 0.602 to 0.676 ns | R10, `ee60a59` | met (own script) |
| Offset ACC, accumulator SRAMs | 0.7 ns, within 0.15 | 0.602 to 0.696 ns | R10, `ee60a59` | met (own script) |
| Hold buffers | 2% of cell area | 0.42% partition, 1.82% top | R10, `ee60a59` | met (own script) |
| Utilization, partition | 62% | 62.7% | R10, `ee60a59` | met |
| Utilization, top (own cells and SRAMs over core less partitions) | 60% | 61.1% | R10, `ee60a59` | met (own script) |
| Die area, goal | 1.62 mm2 partition, 8.8 mm2 top | 1.605 and 8.779 mm2 | R10, `ee60a59` | met |
| Die area, size estimate of the requirements | 7.0 mm2 | 8.78 mm2 at LANES = 2, the least lane count | R10, `ee60a59` | open, pending |
| Outline, height over width | about 1.5 | 1.53 | R10, `ee60a59` | met |
| Channels between partitions | 40 um | 11.34 um | R10, `ee60a59` | met |
| Static IR drop, worst, each level | 1.5% | 0.083% partition, 0.29% top | R10, `ee60a59` | met |
| IR drop, top at a partition plus the partition's own | 3% per rail | 0.150% VDD, 0.134% VSS | R10, `ee60a59` | met (own script) |
| Global-route overflow of the top | none | 1 track on 1 gcell edge, no router marker | R10, `ee60a59` | open |
| DRC and LVS, both levels | clean | clean (extra rules included) | R10, `ee60a59` | met |
| Coverage, lines and branches | 90% | 100% and 99.7% partition, 100% and 99.6% top | R10, `ee60a59` | met |
| Mutants caught | 26 of 30, 14 of 20 control | 93% and 85% partition, 87% and 85% top | R10, `ee60a59` | met |
| Gate simulation | every run passes | 24 of 24 at both levels | R10, `ee60a59` | met |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 passed | R10, `ee60a59` | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 passed | R10, `ee60a59` | met |
| Release bars, partition | SIGNOFF PASS | SIGNOFF PASS, 30 passed | R11, `5c1ff1b` | met |
| Release bars, top | SIGNOFF PASS | SIGNOFF PASS, 31 passed | R11, `5c1ff1b` | met |
| Clean rebuild, release bars, both levels | SIGNOFF PASS, figures as R10 | SIGNOFF PASS, 30 and 31 passed, every figure equal | R12, `0eeb06b` | met |

Figures marked "own script" come from the project's measurement scripts
(`make measure`, `flow/ir_budget.py`), since the sign-off command does not
judge them. Power and IR figures rest on the typical corner and the
testbench's workload, and are estimates for other workloads.

## Building

The repository builds from its own checkout and the installed tools. The
required tools are the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, KLayout, Python 3 and the
implementation tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

Make `build/` a link to a folder with room for the databases, then:

    make place          # synthesis, floorplan, scan, placement, both levels
    make finish-pca_top # clock trees, routing and GDS of both levels
    make measure        # the project's own measurements
    make signoff        # every level to GDS, sign-off, then the measurements
    make handoff HANDOFF_RUN=R12   # views for integration from a signed-off run
    make skew-report    # scheduled SRAM clock offsets and their hold cost

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage`, builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it. From a
clean clone of commit `2735a32` (the flow of release 1.0) in an empty
`HOME`, its steps took 21 min 39 s, with 21 passed and none failed.

Only a `SIGNOFF PASS` from `signoff run` at every level counts as signed
off.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, number formats, schedule, clocks, resets, memories, size and outline |
| [doc/interface.rst](doc/interface.rst) | ports, registers, transfer rules and port timing |
| [doc/skew_schedule.rst](doc/skew_schedule.rst) | clock structure and scheduled offsets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [doc/integration.rst](doc/integration.rst) | notes for the chip team that places the block |
| [tb/README.rst](tb/README.rst) | testbench runs and what they cover |
| [runs/index.rst](runs/index.rst) | table and records of the implementation runs |
