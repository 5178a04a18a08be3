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

*The routed top of release 1.6 (run R36): the four channel partitions in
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
| 1.5 | `00fbcc1` | `ee1513e` | R34 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.225 mm2 |
| 1.6 | `aef5576` | `14ff1fa` | R35, R36 | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | 8.225 mm2 |

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.6.** Release 1.6 (flow of `14ff1fa`, runs R35 and R36)
mends the estimate of delayed pulses and the top's setup at the slow
corner, and keeps release 1.5's outline and every pin. The correlator now
takes the whole 48-sample window, the peak lag is the lag of the largest
power over the energy of its 32 samples (lag 8 winning ties), and the
parabolic fraction takes the two neighbours restricted to the peak's
samples (specification 3.4 and 3.5). A pulse equal to the reference's
source delayed by -8 to 8 samples within the window is found at its lag
with a zero fraction and realigned onto the reference exactly, and
identical windows still give identical gates at every ALPHA and for any
content. Partition bench run `delays` shows it for 51 cases and fails on
release 1.5's RTL in 32 of them (tb/README.rst, section 8.1), and run
`steady` adds exact lag ties (case `steady_c`). The peak search costs
about 140,000 um2 of cells in each partition, which stays in its frozen
outline at 77.3% utilization. The top's wire estimates take the
extraction's resistance, its setup repair aims 0.55 ns above zero and
long loads get a repeater, and the routed partition gets a scripted setup
ECO, so both levels meet setup at the slow corner's RC with and without
fill in the project's own timing.

Run R35 built this layout from a clean clone, and its top failed only
the kit's global Metal2 and Metal3 density (33.19% and 34.73% against
35%), because the partitions, with more of their rows in cells, took less
fill. Release 1.6 fills Metal2 and Metal3 with squares and 5 x 1 um bars
at the rule's 0.42 um from other metal, and the partition's fill keeps
2 um from its SRAMs in place of 10 um. The top is placed, clocked and
routed against plan views of the partition with the former fill, which
equal R35's views, so its routed layout is R35's, and it is finished,
measured and signed off with the partition as released. In run R36 the
kit's density deck read 35.70% Metal2 and 37.78% Metal3; the partition
gave SIGNOFF PASS (29 checks with `--record`, 30 with its release bar) and
the top's release bar gave SIGNOFF PASS (31 checks). A clean clone of
`14ff1fa` in the CI script gives both levels' final DEFs byte for byte.
The records are in [runs/r35_release_1_6.rst](runs/r35_release_1_6.rst)
and [runs/r36_release_1_6.rst](runs/r36_release_1_6.rst).

The table below compares release 1.5 with release 1.6.

| Figure | Release 1.5 (R34) | Release 1.6 (R36) |
|---|---|---|
| Partition standard-cell area | 689,002 um2 | 829,253 um2 |
| Partition utilization, routed, fixed outline | 67.8% | 77.3% |
| Partition sign-off hold | +0.104 ns | +0.101 ns |
| Top sign-off hold | +0.022 ns | +0.062 ns |
| Top hold cells, share | 1.99% | 1.62% |
| Flat hold, fast corner, with / without fill | +0.017 / +0.001 ns | +0.026 / +0.019 ns |
| Flip-flop setup, slow corner, with / without fill, top | -0.311 / -0.138 ns | +0.106 / +0.253 ns |
| Flip-flop setup, slow corner, with / without fill, partition | +0.024 / +0.138 ns | +0.162 / +0.244 ns |
| ACC offsets, slow corner RC, with / without fill | 0.730 to 0.827 / 0.634 to 0.737 ns | 0.714 to 0.761 / 0.647 to 0.683 ns |
| Global Metal2 / Metal3 density, top | 35.04% / 36.85% | 35.70% / 37.78% |
| Power, typical, workload, partition | 13.47 mW | 16.14 mW |
| Power, typical, workload, top | 67.37 mW | 77.97 mW |

The specification's targets stand against release 1.6's figures below
(slow corner unless named; "own script" marks the project's measurements).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Pulse interval (bench) | 320 cycles | 320 cycles at LANES = 2 | R36 | met |
| Result latency, last column read to east port | 90 cycles | 88 cycles (bench bound) | R36 | met |
| Setup and hold, partition, both modes and corners | 0 ns | setup 0.000, hold +0.101 ns | R36 | met |
| Setup and hold, top (partition views) | 0 ns | setup 0.000, hold +0.062 ns | R36 | met |
| Flip-flop setup, slow corner's RC with fill | 0 ns | +0.162 ns partition, +0.106 ns top | R36 | met (own script) |
| Flat hold, fast corner, with and without fill | +0.011 ns | +0.026 and +0.019 ns | R36 | met (own script) |
| `core_clk` insertion delay | 5.1 ns | 3.558 ns flat | R36 | met (own script) |
| Skew outside scheduled offsets | 0.6 ns | 0.323 ns flat | R36 | met (own script) |
| Offsets CT and ACC, slow corner | 0.7 ns, within 0.15 | CT 0.621 to 0.762 ns, ACC 0.647 to 0.761 ns | R36 | met (own script) |
| Hold buffers | 2% of cell area | 0.34% partition, 1.62% top | R36 | met (own script) |
| Utilization, partitions | 62% in the partitions | 75.1% by the floorplan check, 77.3% routed | R35, R36 | missed; pending row `pca_channel/floorplan/utilization` |
| Utilization, top | 60% at the top | 60.2% | R36 | met (own script) |
| Die area, goal | 1.62 mm2 partition, 8.8 mm2 top | 1.512 and 8.224 mm2 | R36 | met |
| Die area, size estimate of the requirements | 7.0 mm2 | 8.224 mm2 | R36 | open, pending |
| Static IR drop, each level | 1.5% | 0.062% partition, 0.349% top | R36 | met |
| DRC and LVS, both levels | clean | clean at both levels; global Metal2 and Metal3 density 35.70% and 37.78% at the top (35% minimum) | R36 | met |
| Coverage, lines and branches | 90% | 100% and 99.50% partition, 100% and 99.53% top | R36 | met |
| Mutants caught | 85% of all, 70% of control | 86.7% and 95% partition, 86.7% and 100% top | R36 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS and release bars at both levels | R36 | met |

Release 1.6 is rebuilt from its flow commit `14ff1fa`, release 1.5 from `ee1513e`, release 1.4 from `0e3a4ae`, release 1.3 from `df7b604`, release
1.2 from `ea27d0f` and release 1.1 from `6963d9b`: clone the repository,
`git checkout` the commit, link `build/` to an empty folder and run `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`. The ECO rehearsal's patch
(`eco/rehearsal.patch`, `make eco-rehearsal`) last ran on release 1.4's
databases at commit `ab1903e` (run R28) and was not run on later layouts.

**Open.**
- The die: 8.225 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- The top's global Metal2 density stands 0.70 points above the 35%
  minimum (35.70%, run R36). Fill takes what routing leaves, so a layout
  whose partitions hold more cells can fall below it again.
- The top is placed and routed against the partition's plan views, whose
  fill is lighter than the released one (specification 10.7). The top's
  flip-flop setup with the released fill, +0.106 ns by `make measure`, is
  read after routing and is not a target of the top's repair.
- The partition's floorplan check reads 75.1% utilization against the
  specified 62% (plus or minus 8 points) in the frozen outline
  (`signoff/pending`).
- Flat hold at the fast corner without fill reads +0.019 ns on `smp_clk`
  and +0.036 ns on `core_clk`, above the +0.011 ns floor but below release
  1.4's +0.057 ns.
- In shift mode the partitions' routed `core_clk` pins arrive 0.036 ns
  after their `smp_clk` pins (slow corner's RC with fill, run R36), where
  the top's shift chain aims 0.05 ns before them for the capture FIFO's
  crossing. Flat shift hold at the fast corner keeps +0.072 ns with fill
  and +0.050 ns with sign-off's parasitics (clock skew schedule, section 4).
- Sign-off reads the flow platform's copy of the cell library (revision
  0.1.3), the flow and `make measure` the kit's (0.1.4). The kit's library
  on sign-off's min-RC parasitics puts flat hold on `res_data[0]` at
  -0.010 ns (`make hold-classes`, run R36), while each library on its own
  parasitics keeps the +0.011 ns floor.
- The top's setup margin of 0.55 ns covers the largest gap seen between
  the global-route estimate and the routed extraction with fill (0.50 ns
  on the FFT). The gap follows placement, so a new netlist can need more.
- Sign-off's extraction leaves fill out, so the top's sign-off reads the
  partition's views extracted without fill, while the flow and
  `make measure` count it.
- Dynamic IR drop is not analysed. The grid's current limits at 125 C are
  derated from the kit's 105 C figures with typical, not the kit's,
  values, and the kit gives no limits for alternating current, so clock
  wires are held to none.
- Testbench survivors and the sample driver's one known weakness are
  listed with their reasons in [tb/README.rst](tb/README.rst). The
  write-queue mutant survives because the queue never fills.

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
    make setup-trace    # the top's slow setup with either cell library and either parasitics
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
    make drop-map DROP_RUN=R36      # the top's drop around the channel mouths (doc/images)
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
clean clone of commit `14ff1fa` (release 1.6's flow) in an empty
`HOME`, with an empty build folder, its 23 steps passed with none failed
in 28 min 24 s.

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
