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

*The routed top of release 1.4 (run R29): the four channel partitions in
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
| 1.4 | `cc8aa57` | `0e3a4ae` | R29 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.225 mm2 |

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.4.** Release 1.4 (flow of `0e3a4ae`, named by its commit in the table above) keeps
release 1.3's function, every cycle that a port shows, the floorplan, the
fill and density, the spare cells and the ECO scripts, and freezes what a
chip team integrating the block relies on. Every signal pin of both levels
is placed from a committed pin plan (`flow/LEVEL/pins.csv`, made from
release 1.3's run R22), and `make check-pins` holds the routed DEFs, the
partition's abstract and the hand-off LEFs to it. Release 1.4's pins equal
release 1.3's. Flat timing, the setup margins, the interface figures and
the partition's views are extracted at each corner's own RC as sign-off's
corners are (capacitance times 0.88 fast and 1.12 slow), with and without
fill, and flat hold at the fast corner is gated at +0.011 ns in both
modes. The top's hold repair no longer pads the shift outputs by 0.30 ns,
which took its hold cells from 1.997% to 1.49%, and flat hold at the fast
corner keeps +0.065 ns with fill and +0.057 ns without, where release 1.3
read -0.002 ns and -0.017 ns at the same RC (run R24). TopMetal1 feeds
from the nearest TopMetal2 straps, outside the channel mouths, took the
top's worst static drop from 0.363% to 0.271% (VDD).

One `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean clone
of commit `0e3a4ae` (run R29) gave SIGNOFF PASS at both levels (29 and
30 checks, density in at the top) and the IR budget passed. Its final
DEFs equal those of run R27 byte for byte. Every project measurement
passed with fill counted and without it, except setup at the slow
corner's RC with fill (open, below), once the grid current check had been
mended for the new via stacks (commit `ab1903e`, run again on R29's
databases): top hold cells 1.49%, flat hold +0.065 ns (fast, with fill),
partition clock pins within 0.005 ns, `core_clk` insertion 3.412 ns flat,
worst grid current 0.42 of its limit (own script, estimate at 125 C). The
top's sign-off hold is +0.076 ns (release 1.3: +0.036 ns). The top's
sign-off reads the partition's views extracted without fill, as sign-off
extracts, because with fill the slow view's minimum period failed the
top (run R27). The release bars, the hand-off and the ECO rehearsal
(run R28, on databases equal to R29's) are recorded in
[runs/r27_r29_release_1_4.rst](runs/r27_r29_release_1_4.rst) and
[runs/r28_eco_rehearsal.rst](runs/r28_eco_rehearsal.rst).

The table below compares release 1.3 under the corrected extraction with
release 1.4.

| Figure | Release 1.3 (R22, R24) | Release 1.4 (R29) |
|---|---|---|
| Flat hold, fast corner, with fill | -0.002 ns | +0.065 ns |
| Flat hold, fast corner, without fill | -0.017 ns | +0.057 ns |
| Top hold cells, share | 1.997% | 1.49% |
| Top static drop, VDD / VSS | 0.363% / 0.241% | 0.271% / 0.266% |
| Pins moved | 203 of 383 since 1.2 | none since 1.3 |

Release 1.3 is rebuilt from its flow commit `df7b604`: clone the
repository, `git checkout df7b604`, link `build/` to an empty folder and
run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`. Release 1.2 is
rebuilt from `ea27d0f` and release 1.1 from `6963d9b` in the same way.

**Open.**
- The die: 8.225 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- Setup at the slow corner's RC with fill counted: the partition's
  correlator path reads -0.095 ns and the top's FFT twiddle path
  -0.042 ns (+0.054 and +0.132 ns without fill, as sign-off extracts).
  Sign-off cannot see the fill, so both stand in `signoff/pending` (own
  script, run R29). Setup margins in the repair moved the miss or broke
  the top's global route at a partition pin (run R26).
- Sign-off's extraction leaves fill out, so the top's sign-off reads the
  partition's views extracted without fill, while the flow and
  `make measure` count it.
- The top's hold repair still places cells that routed slack shows to be
  surplus: 623 cells, 5,350.7 um2 (0.99%), most on the sample inputs in
  shift mode and the partition outputs (run R27, the layout of R29). They
  were not removed, and the cause of the repair on the sample inputs was
  not traced.
- Dynamic IR drop is not analysed. The grid's current limits at 125 C are
  derated from the kit's 105 C figures with typical, not the kit's,
  values, and the kit gives no limits for alternating current, so clock
  wires are held to none.
- The top's worst static drop stands at the south channel mouth (0.271%
  VDD, 0.266% VSS), where the rule of no supply via within 50 um of a
  mouth leaves the feed 43 to 49 um away (integration notes, section 4.4).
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
    make handoff HANDOFF_RUN=R29   # views for integration from a signed-off run, pin check included
    make skew-report    # scheduled SRAM clock offsets and their hold cost
    make measure-nofill # the same measurements with fill left out of extraction
    make probe-routed-check   # the routed check must fail on an idle buffer
    make probe-grid-em        # the grid current check must fail on a narrowed strap
    make probe-abstract-check # the abstract check must fail on the raw abstract
    make probe-write-queue    # the corner-turn write queue never fills
    make probe-reset-edges    # no reset clears registers between edges of their sampling clock
    make bench-partition      # pca_channel at LANES = 8 through its own ports
    make check-pins           # routed DEFs and the partition's abstract against the pin plan
    make probe-pins-check     # the pin check must fail on one pin moved one track
    make probe-flat-hold-gate # the flat hold gate must fail with one hold cell bypassed
    make hold-classes HOLD_RUN=R29  # the top's hold cells by repaired path, with their surplus
    make hold-surplus         # the surplus taken out together must keep the floor
    make probe-hold-surplus   # the surplus check must fail with every hold cell out
    make drop-map DROP_RUN=R29      # the top's drop around the channel mouths
    make check-mouth-vias     # no supply via in the gap near a channel mouth
    make probe-mouth-vias     # the mouth check must fail on one via in the gap
    make eco-rehearsal-pins   # the ECO result against the pin plan

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage` and the partition testbench,
builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it, and
the routed DEFs and the partition's abstract must hold the pin plan. From a
clean clone of commit `22f44c2` (the flow of release 1.4 with its records)
in an empty `HOME`, with an empty build folder, its steps took 27 min 3 s
beside the release bars and the ECO rehearsal's sign-off, with 22 passed
and none failed.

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
