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

*The routed top of release 1.3 (run R22): the four channel partitions in
one column, the accumulator SRAMs at the east edge, the AXI and result
ports on the north and east.*

**Releases.** Every release is named by its commit in
[runs/releases.csv](runs/releases.csv), with the commit whose flow it keeps,
the runs that made it and its verdicts.

| Release | Commit | Flow of | Runs | `pca_channel` | `pca_top` | Die |
|---|---|---|---|---|---|---|
| 1.0 | `31d0983` | `0eeb06b` | R10, R12 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.779 mm2 |
| 1.1 | `4b6086d` | `6963d9b` | R14, R15 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.162 mm2 |
| 1.2 | `3ab4ae9` | `ea27d0f` | R18, R19 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.225 mm2 |
| 1.3 | `03228b9` | `df7b604` | R22 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.225 mm2 |

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.3.** Release 1.3 (commit `03228b9`, flow of `df7b604`) keeps release 1.2's function, every cycle
that a port shows, the floorplan, the spare cells and the ECO scripts, and
adds what a mask shop and a chip team check next. Each level is filled
after routing, in its database and in its GDS, with the project's own
rules and keep-outs (SRAMs, pins, spare groups' Metal1 and Metal2, cell
outlines for Activ), and the top fills TopMetal2 over the whole die.
Density is judged by sign-off on the top's merged GDS. The partition's
abstract gives each pin's port the wire that leaves it, so the top routes
with no router marker. `make measure` holds every grid segment and via to
the kit's current-density limits. The write-queue case that no run drove
cannot occur with the RTL's timing, and `make probe-write-queue` shows
that the queue peaks at six of its eight entries.

One `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean clone
of commit `df7b604` (run R22, nothing else on the machine) gave SIGNOFF
PASS at both levels (29 and 30 checks, density in at the top, 93 min), the
IR budget passed and every project measurement passed with fill counted:
flat hold +0.014 ns (fast), top hold cells 1.997% (2.00%), partition
insertion 1.784 ns, CT offsets 0.647 to 0.728 ns, ACC offsets 0.688 to
0.802 ns, worst grid current 0.47 of its limit (a Metal1 cell pin, own
script, estimate at 125 C). The release bars passed on R22's databases at
both levels (30 and 31 checks). `make handoff HANDOFF_RUN=R22` shipped
the filled GDS and the views, and `make skew-report SKEW_RUN=R22` wrote
the figures of the clock structure document. The ECO rehearsal on the
filled partition (run R23) showed that the router, working on a filled
database, moved other nets' wires into the fill's spacing. The ECO stage
now sets the fill aside while routing, clears and refills it only around
the rerouted nets, and fails if any other net changes. Run again with that
stage, the ECO configurations gave SIGNOFF PASS at the partition and at
the top (30 checks each), with no cell added, removed or moved and every
project measurement passing. The figures of the integration notes, the
clock structure document and the specification are R22's, except where
another run is named.

Release 1.2 is rebuilt from its flow commit `ea27d0f` and release 1.1 from
`6963d9b`, as the paragraph above says.

**Open.**
- The die: 8.225 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- Hold cells at the top: 1.997% against the 2% limit, so about one hold
  buffer of room is left for a late change (release 1.2: 1.97%). No hold
  cell was recovered in this release.
- Flat hold at the fast corner (+0.014 ns) rests on the fill. Without fill
  in the extraction it reads -0.003 ns (`make measure-nofill`).
- Sign-off's own extraction leaves fill out, so its timing and SPEF do not
  count it. The flow's extraction does, and the partition's views and
  `make measure` rest on it.
- Dynamic IR drop is not analysed. The grid's current limits at 125 C are
  derated from the kit's 105 C figures with typical, not the kit's,
  values, and the kit gives no limits for alternating current, so clock
  wires are held to none.
- The worst static drop of the top moved to the `core_clk` trunk buffers
  between the partitions (0.363% on VDD, release 1.2: 0.216%), inside the
  top's 1.5% share. Its cause was not traced.
- Pin positions are not frozen between releases. The pin placer sets all
  but the sample and clock pins within their edge's range, and 203 of the
  385 signal pins stand elsewhere than in release 1.2, on the same edges
  (integration notes, section 5.2).
- Testbench survivors are listed with their reasons in
  [tb/README.rst](tb/README.rst). The write-queue mutant survives because
  the queue never fills.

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
    make handoff HANDOFF_RUN=R22   # views for integration from a signed-off run
    make skew-report    # scheduled SRAM clock offsets and their hold cost
    make measure-nofill # the same measurements with fill left out of extraction
    make probe-routed-check   # the routed check must fail on an idle buffer
    make probe-grid-em        # the grid current check must fail on a narrowed strap
    make probe-abstract-check # the abstract check must fail on the raw abstract
    make probe-write-queue    # the corner-turn write queue never fills

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage`, builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it. From a
clean clone of commit `03228b9` (release 1.3) in an empty `HOME`, with an
empty build folder, its steps took 26 min 30 s beside an ECO sign-off run,
with 21 passed and none failed.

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
