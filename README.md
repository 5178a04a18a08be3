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

*The routed top of release 1.2 (run R19): the four channel partitions in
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

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.2.** Release 1.2 keeps release 1.1's function and every cycle
that a port shows, and adds what a chip team needs to take the block on.
The testbench drives channels whose CPI periods begin at different times
and a channel's 512th and later pulses (phases of runs `single` and
`settings`). Each level carries 36 groups of spare gates on a 200 um grid
(1% of its cells, die +0.76% to 8.225 mm2), and `make eco-rehearsal` maps
a patch from `eco/` onto them on the released database, with its own
sign-off configurations (specification 10.5 and 10.6). The integration
notes give the `smp_clk` trunk delay, the sample window at the block's pin
and the tolerated phase error between `cfg_clk` and `core_clk`, which the
constraints now cover with 0.15 ns of inter-clock uncertainty. The top's
global route ends with no overflow.

One `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean clone
of commit `9c26995` (flow of `ea27d0f`, run R18, nothing else on the
machine) gave SIGNOFF PASS at both levels (29 and 30 checks, 87 min), the
IR budget passed and every project measurement passed: top hold cells
1.97%, flat hold +0.011 ns (fast), utilization 62.2% and 60.3% without
spares. Run R19 rebuilt the same databases from commit `42ef9e9` with
the same figures, and the release bars passed on them at both levels (30
and 31 checks). `make handoff HANDOFF_RUN=R19`, `make skew-report` and
the shift simulation of every chain ran on R19's databases. The ECO
rehearsal on R19's partition (run R20) routed the rehearsal patch on three
spare cells with no cell added, removed or moved, and the ECO
configurations gave SIGNOFF PASS at the partition and at the top (30
checks each), with every project measurement passing.
The figures of the integration notes, the clock structure document and
specification 10.5 are R19's, except where another run is named. Release 1.1 is rebuilt from its flow commit
`6963d9b` as the paragraph above says.

**Open.**
- The die: 8.225 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- Testbench weaknesses: a full corner-turn write queue while a first pulse
  ends its CPI is driven by no run, and the other survivors are listed with
  their reasons in [tb/README.rst](tb/README.rst).
- The router leaves three Metal3 spacing markers at the top, at the
  partitions' `scan_in[0]` pins, where the partition's abstract shows the
  pin's own wire as an obstruction. Sign-off DRC of the merged GDS passes,
  and the row stands in `signoff/pending`.
- Metal density was not checked, and the block carries no metal fill.
  Dynamic IR drop and electromigration were not analysed.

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
    make handoff HANDOFF_RUN=R19   # views for integration from a signed-off run
    make skew-report    # scheduled SRAM clock offsets and their hold cost
    make probe-routed-check   # the routed check must fail on an idle buffer

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage`, builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it. From a
clean clone of commit `3ab4ae9` (release 1.2) in an empty `HOME`, with an
empty build folder, its steps took 26 min 21 s, with 21 passed and none
failed.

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
