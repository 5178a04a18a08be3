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

<img src="doc/images/pca_top_placed.png" alt="Placed top level" width="300">

**The design is not signed off.** Both levels are built to GDS and the RTL
is frozen at commit `f0ef263`. In the whole sign-off run R8 (commit
`af5a383`) the partition passes 28 checks and is open only on the locked
pulse-interval goal (128 cycles at L = 8, against the 320 that LANES = 2
gives). The top passes 26 checks; LVS (passed when run again after the
partition's run), the hierarchy check and DRC (killed, exit -9, out of
memory beside a CI run) failed and are open. The top's outline is 9.0 mm2
against 7.0 mm2 and its utilization 52.9% against 60%. Open items stand in
`signoff/pending`.

## Targets and results

Each target of the specification is listed against its latest measured
figure, with the run record (in `runs/`) and the commit that made it. Slow
corner unless stated.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Pulse interval (bench) | 128 cycles locked (the L = 8 figure) | 320 cycles at LANES = 2, as the requirement gives | R5, `daa8c98` | open, pending |
| Result latency, last column read to east port | 90 cycles | 88 cycles (bench bound) | R5, `daa8c98` | met |
| Setup and hold, partition, both modes and corners | 0 ns | setup 0.000, hold +0.084 ns | R8, `af5a383` | met |
| Setup and hold, top (partition views), both modes | 0 ns | setup 0.000, hold +0.091 ns | R8, `af5a383` | met |
| Setup and hold, flat, both modes | 0 ns | setup 0.000, hold +0.038 ns (shift, fast) | R8, `af5a383` | met (own script) |
| `core_clk` insertion delay | 5.1 ns | 3.08 ns flat | R8, `af5a383` | met (own script) |
| Skew outside scheduled offsets | 0.6 ns | 0.18 ns flat | R8, `af5a383` | met (own script) |
| Partition clock pins, spread | 0.15 ns | 0.011 ns | R8, `af5a383` | met (own script) |
| Offset CT, corner-turn SRAMs | 0.7 ns, within 0.15 | 0.602 to 0.676 ns | R8, `af5a383` | met (own script) |
| Offset ACC, accumulator SRAMs | 0.7 ns, within 0.15 | 0.634 to 0.723 ns | R8, `af5a383` | met (own script) |
| Hold buffers | 2% of cell area | 0.42% partition, 1.30% top | R8, `af5a383` | met (own script) |
| Utilization, partition | 62% | 62.7% | R8, `af5a383` | met |
| Utilization, top (own cells and SRAMs over core less partitions) | 60% | 52.9% | R8, `af5a383` | open, pending |
| Die area | 7.0 mm2 | 9.02 mm2 | R4, `357ffeb` | open, pending |
| Outline, height over width | about 1.5 | 1.56 | R4, `357ffeb` | met |
| Channels between partitions | 40 um | 37.8 um | R4, `357ffeb` | met |
| Static IR drop, partition share | 1.5% | 0.08% (ideal pin feeds) | R8, `af5a383` | met |
| DRC and LVS, partition | clean | clean | R8, `af5a383` | met |
| Coverage, lines and branches | 90% | 100% and 99.7% (partition) | R8, `af5a383` | met |
| Mutants caught | 26 of 30, 14 of 20 control | 93% and 85% (partition); both levels pass | R8, `af5a383` | met |
| Gate simulation | every run passes | passes at both levels (24 of 24 each) | R8, `af5a383` | met |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, goals open (pulse interval) | R8, `af5a383` | open, pending |
| Whole sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; LVS (passes when run again), levels and DRC (killed) open | R8, `af5a383` | open |

Figures marked "own script" come from the project's measurement scripts
(`make measure`), since the sign-off command does not judge them.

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
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC for integration

The test command is `make ci`. It checks the lock, the reference model and
the generated cases, runs the testbench on the RTL at both levels through
`signoff run --only lock,design,bench,coverage`, builds both levels through detailed
routing, runs `signoff run --early` on each placed layout, checks the
floorplan, scan chains, macros and supplies, routed nets, router markers and
slack at both corners, proves each routed netlist equal to its RTL, and runs
the mutants. A miss passes CI only where `signoff/pending` lists it. From a
clean clone of commit `af5a383` it took 19 min 44 s, with 21 steps passed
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
| [tb/README.rst](tb/README.rst) | testbench runs and what they cover |
| [runs/index.rst](runs/index.rst) | table and records of the implementation runs |
