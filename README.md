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

*The routed top of release 1.1 (run R14): the four channel partitions in
one column, the accumulator SRAMs at the east edge, the AXI and result
ports on the north and east.*

**Releases.** Every release is named by its commit in
[runs/releases.csv](runs/releases.csv), with the commit whose flow it keeps,
the runs that made it and its verdicts.

| Release | Commit | Flow of | Runs | `pca_channel` | `pca_top` | Die |
|---|---|---|---|---|---|---|
| 1.0 | `31d0983` | `0eeb06b` | R10, R12 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.779 mm2 |
| 1.1 | `4b6086d` | `6963d9b` | R14, R15 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.162 mm2 |

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.1.** Release 1.1 takes area out of release 1.0 without changing
its function or any cycle that a port shows (run R13, specification 9.4
and 9.5). Shared and narrower arithmetic in both levels, narrower die
margins and a supply pair moved over the banks give a die of 8.162 mm2,
7.0% below release 1.0's 8.779 mm2. One `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` from a clean clone of commit `6963d9b` (run R14,
62 min, nothing else on the machine) gave SIGNOFF PASS at both levels, in
the modes `func` and `shift` at the slow, typical and fast corners, with
DRC (extra rules included) and LVS clean, and every project measurement
and the IR budget passed. The same databases passed the release bars (run
R15). The views for chip integration come from R14 (`make handoff
HANDOFF_RUN=R14`, the integration notes). The RTL freeze of release 1.0 was
lifted for this work, with the die-area row of `signoff/pending` as the
reason of every RTL change.

**Open.**
- The die: 8.162 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- Global routing of the top leaves two tracks over capacity on two gcell
  edges where a partition channel meets the gap, with no router marker. A
  wider channel cleared them but took the top's utilization below 60%
  (run R13).
- Surviving mutants that are weaknesses of the testbench: a channel's 512th
  pulse, periods of two channels out of step, and a bank read right after
  an accumulation; they are listed in [tb/README.rst](tb/README.rst) and
  need runs in the testbench, which is locked.
- Metal density was not checked, and the block carries no metal fill.

## Targets and results

Each target of the specification is listed against its measured figure
for release 1.1, with the run record (in `runs/`) and the commit that made
it. Slow corner unless stated.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Pulse interval (bench) | 320 cycles | 320 cycles at LANES = 2 | R14, `6963d9b` | met |
| Result latency, last column read to east port | 90 cycles | 88 cycles (bench bound) | R14, `6963d9b` | met |
| Setup and hold, partition, both modes and corners | 0 ns | setup 0.000, hold +0.091 ns | R14, `6963d9b` | met |
| Setup and hold, top (partition views), both modes and corners | 0 ns | setup 0.000, hold +0.066 ns | R14, `6963d9b` | met |
| Setup on flip-flops and SRAMs apart from latch borrowing, func | 0 ns | flip-flops 0.329 ns partition, 0.253 ns top; SRAMs 4.200 and 1.072 ns | R14, `6963d9b` | met (own script) |
| Largest latch borrow against the open phase, func | within the phase | 1.564 ns (41%) partition, 1.159 ns (30%) top | R14, `6963d9b` | met (own script) |
| Setup and hold, flat, both modes and corners | 0 ns | setup 0.000, hold +0.031 ns (shift, fast) | R14, `6963d9b` | met (own script) |
| `core_clk` insertion delay | 5.1 ns | 3.28 ns flat | R14, `6963d9b` | met (own script) |
| Skew outside scheduled offsets | 0.6 ns | 0.26 ns flat | R14, `6963d9b` | met (own script) |
| Partition clock pins, spread | 0.15 ns | 0.010 ns | R14, `6963d9b` | met (own script) |
| Offset CT, corner-turn SRAMs | 0.7 ns, within 0.15 | 0.641 to 0.715 ns | R14, `6963d9b` | met (own script) |
| Offset ACC, accumulator SRAMs | 0.7 ns, within 0.15 | 0.611 to 0.706 ns | R14, `6963d9b` | met (own script) |
| Hold buffers | 2% of cell area | 0.45% partition, 1.87% top | R14, `6963d9b` | met (own script) |
| Utilization, partition | 62% | 62.8% | R14, `6963d9b` | met |
| Utilization, top (own cells and SRAMs over core less partitions) | 60% | 60.5% | R14, `6963d9b` | met (own script) |
| Die area, goal | 1.62 mm2 partition, 8.8 mm2 top | 1.499 and 8.162 mm2 | R14, `6963d9b` | met |
| Die area, size estimate of the requirements | 7.0 mm2 | 8.162 mm2 at LANES = 2, the least lane count | R14, `6963d9b` | open, pending |
| Outline, height over width | about 1.5 | 1.52 | R14, `6963d9b` | met |
| Channels between partitions | 40 um | 11.34 um | R14, `6963d9b` | met |
| Static IR drop, worst, each level | 1.5% | 0.077% partition, 0.25% top | R14, `6963d9b` | met |
| IR drop, top at a partition plus the partition's own | 3% per rail | 0.118% VDD, 0.137% VSS | R14, `6963d9b` | met (own script) |
| Global-route overflow of the top | none | 2 tracks on 2 gcell edges, no router marker | R14, `6963d9b` | open |
| DRC and LVS, both levels | clean | clean (extra rules included) | R14, `6963d9b` | met |
| Coverage, lines and branches | 90% | 100% and 99.7% partition, 100% and 99.6% top | R14, `6963d9b` | met |
| Mutants caught | 85% of all, 70% of control | 90% and 90% partition, 87% and 85% top | R14, `6963d9b` | met |
| Gate simulation | every run passes | 24 of 24 at both levels | R14, `6963d9b` | met |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 passed | R14, `6963d9b` | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 passed | R14, `6963d9b` | met |
| Release bars, both levels | SIGNOFF PASS | SIGNOFF PASS, 30 and 31 passed | R15, on R14's databases | met |

Figures marked "own script" come from the project's measurement scripts
(`make measure`, `flow/ir_budget.py`), since the sign-off command does not
judge them. Power and IR figures rest on the typical corner and the
testbench's workload, and are estimates for other workloads. Release 1.0's
figures are in run records R10 to R12.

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
    make handoff HANDOFF_RUN=R14   # views for integration from a signed-off run
    make skew-report    # scheduled SRAM clock offsets and their hold cost

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage`, builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it. From a
clean clone of commit `4b6086d` (release 1.1) in an empty
`HOME`, its steps took 18 min 51 s, with 21 passed and none failed.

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
