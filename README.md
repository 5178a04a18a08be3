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

*The routed top of release 1.5 (run R34): the four channel partitions in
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

A release is rebuilt from its own flow commit: clone the repository,
`git checkout` the commit in the "Flow of" column, link `build/` to an
empty folder and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`.
The thread count is part of the recipe, because the layout repeats exactly
only at a fixed count.

**Release 1.5.** Release 1.5 (flow of `ee1513e`) mends five faults of
release 1.4's function and keeps its outline and every pin. A window equal
to the one that loaded the reference is now estimated at lag 8, fraction 0
and zero phase (the correlation covers the reference's span, samples 8 to
39, the lag power is taken at full precision with lag 8 winning ties, and
zero phase bypasses the rotator), so identical windows give identical
gates in every pulse of a CPI at every ALPHA and for any window content.
Each channel has three window buffers, so windows whose starts are at
least one slot apart are all accepted whatever their gaps. Every reset is
asserted on an edge of its own clock, so no output changes between edges
and no register of a running domain samples one being cleared, except the
AXI outputs, which the AXI reset clears at once as the AXI specification
asks. The corner-turn ignores a release while `cpi_ready` is low, as the
interface says. Each fault has a testbench run or phase that fails on
release 1.4's RTL (tb/README.rst, sections 3.4 to 3.7 and 8). The scheduled
offsets are now measured at the slow corner's RC, and the ACC offset cells
are resized on the routed top, which took bank 7 from 0.526 ns at sign-off
(release 1.4) into the plan.

Release 1.5 is signed off at both levels. Run R34 (`make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` from a clean clone of `362f70b`, whose
flow, RTL, constraints and sign-off configuration are those of `ee1513e`)
gave SIGNOFF PASS for the partition (29 checks) and the top (30 checks),
and the release bars passed at both levels (30 and 31 checks). Both final
DEFs equal those of runs R32 (partition) and R33 (top) byte for byte. Since
release 1.4 the top's fill keeps 2 um from the SRAMs (the kit's global
Metal2 density was 34.78% with 10 um) and a partition's abstract port is
the first 2 um of its pin wire (the top's global route had overflowed at
`scan_out[5]`). The records are in
[runs/r31_r33_release_1_5.rst](runs/r31_r33_release_1_5.rst), with the
project's measurements, some of which miss (open, below).

The table below compares release 1.4 with release 1.5.

| Figure | Release 1.4 (R29) | Release 1.5 (R34) |
|---|---|---|
| Partition standard-cell area | 605,940 um2 | 689,002 um2 |
| Partition utilization, routed, fixed outline | 62.8% | 67.8% |
| Partition sign-off hold | +0.093 ns | +0.104 ns |
| Top sign-off hold | +0.076 ns | +0.022 ns |
| Top hold cells, share | 1.49% | 1.99% |
| Flat hold, fast corner, with / without fill | +0.065 / +0.057 ns | +0.017 / +0.001 ns |
| Flat setup, slow corner, with / without fill | -0.095 / 0.000 ns | -0.311 / -0.138 ns |
| ACC offsets, slow corner RC, with / without fill | 0.620 to 0.831 / 0.560 to 0.769 ns (R30) | 0.730 to 0.827 / 0.634 to 0.737 ns |
| Power, typical, workload, partition | 12.73 mW | 13.47 mW |
| Power, typical, workload, top | 64.39 mW | 67.37 mW |

The specification's targets stand against release 1.5's figures below
(slow corner unless named; "own script" marks the project's measurements).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Pulse interval (bench) | 320 cycles | 320 cycles at LANES = 2 | R34 | met |
| Result latency, last column read to east port | 90 cycles | 88 cycles (bench bound) | R34 | met |
| Setup and hold, partition, both modes and corners | 0 ns | setup 0.000, hold +0.104 ns | R34 | met |
| Setup and hold, top (partition views) | 0 ns | setup 0.000, hold +0.022 ns | R34 | met |
| Flip-flop setup, slow corner's RC with fill | 0 ns | +0.024 ns partition, -0.311 ns top | R34 | open (own script) |
| Flat hold, fast corner, with and without fill | +0.011 ns | +0.017 and +0.001 ns | R34 | open (own script) |
| `core_clk` insertion delay | 5.1 ns | 3.454 ns flat | R34 | met (own script) |
| Skew outside scheduled offsets | 0.6 ns | 0.237 ns flat | R34 | met (own script) |
| Partition clock pins, spread | 0.15 ns | 0.013 ns | R34 | met (own script) |
| Offsets CT and ACC, slow corner | 0.7 ns, within 0.15 | CT 0.652 to 0.758 ns, ACC 0.634 to 0.827 ns | R34 | met (own script) |
| Hold buffers | 2% of cell area | 0.31% partition, 1.99% top | R34 | met (own script) |
| Utilization, partition and top | 62% and 60% at least | 67.8% and 60.2% | R34 | met (own script) |
| Die area, goal | 1.62 mm2 partition, 8.8 mm2 top | 1.512 and 8.224 mm2 | R34 | met |
| Die area, size estimate of the requirements | 7.0 mm2 | 8.224 mm2 | R34 | open, pending |
| Static IR drop, each level | 1.5% | 0.077% partition, 0.566% top | R34 | met |
| DRC and LVS, both levels | clean | clean at both levels | R34 | met |
| Coverage, lines and branches | 90% | 100% and 99.70% partition, 100% and 99.65% top | R34 | met |
| Mutants caught | 85% of all, 70% of control | 90% and 95% partition, 86.7% and 90% top | R34 | met |
| Whole sign-off | SIGNOFF PASS | PASS at both levels (29 and 30 checks), release bars (30 and 31) | R34 | met |

Release 1.5 is rebuilt from its flow commit `ee1513e`, release 1.4 from
`0e3a4ae`, release 1.3 from `df7b604`, release 1.2 from `ea27d0f` and release 1.1 from `6963d9b`: clone
the repository, `git checkout` the commit, link `build/` to an empty folder
and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`. The ECO
rehearsal's patch (`eco/rehearsal.patch`, `make eco-rehearsal`) last ran on
release 1.4's databases at commit `ab1903e` (run R28) and was not run on
release 1.5's.

**Open.**
- The die: 8.225 mm2 against the 7.0 mm2 of the requirements' size
  estimate. The fixed part of the function (latch arrays, correlator copy,
  corner-turn, capture FIFO and FFT) takes 0.26 mm2 in each partition and
  0.32 mm2 at the top, and the strip rule sets the top's width, so the
  outline is not expected at fixed function (`signoff/pending`,
  specification 9.4).
- The estimate sees only the reference's span, so a pulse of flat
  envelope that fills samples 8 to 39 and is delayed by 1 to 8 samples is
  estimated at half a sample (review finding RF-1, specification 3.4). No
  rule of this form can both keep the reference of identical windows
  fixed for any content and see energy delayed out of the span. No project
  test covers it.
- The top's FFT twiddle path (`u_fft.u_twiddle2.rounded_im[18]`) reads
  -0.311 ns at the slow corner's RC with fill and -0.138 ns without, in
  the project's flat timing, while sign-off passes the top
  (run R34, `signoff/pending`). Release 1.4 read -0.042 and +0.132 ns on
  the same path. `make setup-trace` on R34's layout (R33's, byte for byte) parts the difference
  from sign-off into two causes of about 0.30 ns each: the kit's cell
  library (revision 0.1.4), which the flow and `make measure` read, against
  the flow platform's copy (revision 0.1.3), which sign-off reads; and
  `make measure`'s extraction at the slow corner's RC, fill kept, against
  sign-off's parasitics. With both the path reads -0.311 ns, with one
  -0.002 or -0.007 ns, and with neither +0.295 ns.
- Flat hold at the fast corner without fill reads +0.001 ns (a scan input
  of `u_accum.sum_register[26]` from spare flip-flop `spare_04`) against
  the +0.011 ns floor. With fill it passes (+0.017 ns).
- The top's hold cells take 1.99% of its cell area (922 cells), within the
  2% limit but above release 1.4's target of 1.8% (release 1.4: 1.49%).
  `make hold-classes HOLD_RUN=R34` finds 771 of them (8,643.8 um2, 1.60%)
  surplus in every view and mode, most on the sample inputs to the
  partitions and on the partitions' outputs; the released layout keeps
  them.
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
clean clone of commit `00fbcc1` (release 1.5) in an empty
`HOME`, with an empty build folder, its 23 steps passed with none failed
in 26 min 25 s.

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
