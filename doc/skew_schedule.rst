.. ===========================================================================
.. skew_schedule.rst : clock structure and scheduled offsets
.. ===========================================================================

=========================================
Rectorite-PCA clock skew schedule
=========================================

1. Design
=========

``core_clk`` is balanced over both levels, so that every register of the
block, in the top and in the four partitions, sees one arrival within the
skew limit. Two groups of SRAM clock pins are clocked early on purpose. All
figures are at the slow corner (1.08 V, 125 C) unless a corner is named.
They describe release 1.6 (commit ``aef5576``, flow of ``14ff1fa``). Run
R35 placed, clocked and routed its layout, and run R36 filled, finished,
measured and signed off that layout, whose routed databases are R35's at
both levels. Tree, placement and routing figures are therefore R35's, and
figures that count the release fill, ``make measure``, sign-off and ``make
hold-classes`` are R36's.

The limits below are the specification's.

.. table:: Clock limits

   =========================================  ===============
   Figure                                     Limit
   =========================================  ===============
   ``core_clk`` insertion, port to register   5.1 ns
   Skew outside scheduled offsets             0.6 ns
   Spread of the four partition clock pins    0.15 ns
   Scheduled offset                           1.2 ns at most
   Scheduled offset against its plan          0.15 ns
   Hold buffers, share of standard-cell area  2%
   =========================================  ===============

2. Scheduled offsets
====================

Each offset is counted from the mean arrival of the flip-flops of its own
level, which is the reference of the port budgets. Arrivals are taken
midway between the early and late arrival, as the port budgets count them.
The table gives the plan and the reason of each.

.. table:: Offsets

   ======  ===============================  ======  =================================
   Name    Sinks                            Plan    Reason
   ======  ===============================  ======  =================================
   CT      Corner-turn SRAM clock pins,     0.7 ns  The read data has about 0.5 ns
           four in each partition                   left to its capture register
                                                    after the SRAM's clock-to-output
                                                    time (plan figure from the
                                                    kit's slow Liberty).
   ACC     Accumulator SRAM clock pins,     0.7 ns  The read-modify-write loop runs
           eight in the top                         from the SRAMs through the adder
                                                    back into the same SRAMs.
   ======  ===============================  ======  =================================

The pins are ``u_corner_turn.g_bank*.u_bank.u_sram.u_macro/A_CLK`` in the
partition and ``u_accum.g_bank*.u_bank.u_sram.u_macro/A_CLK`` in the top.
An early SRAM clock adds hold margin at the SRAM inputs and costs setup
time on their address, data and enable inputs. Both sides are repaired in
the flow and timed by sign-off in both modes.

2.1 Achieved values
-------------------

``make skew-report SKEW_RUN=R35`` read the routed databases of run R35
with sign-off's own parasitics of each corner and the cell libraries that
sign-off reads, one corner at a time, with propagated clocks, and wrote
them to ``build/measure/skew/skew.rpt``. *Slow* and *Fast* are the offsets
at the two corners, and *Error* is the slow offset against the plan of
0.7 ns. *Measure* and *No fill* are the offsets that ``make measure`` and
``make measure-nofill`` printed in run R36. Both time the slow corner's RC
(the flow's extraction with its capacitance times 1.12), the first with
the release fill and the second without it. Sign-off's slow parasitics
also scale the capacitance by 1.12 and leave the fill out, so they are the
same for both runs. The report first reproduces ``make measure``'s
offsets from its SPEF, which it did to the picosecond in run R35, and then
reads sign-off's parasitics.

The four CT pins of the partition are listed below. The reference is
1.735 ns at the slow corner and 0.716 ns at the fast one.

.. table:: CT offsets, each partition, runs R35 and R36

   ======  ==========  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     No fill     Fast
   ======  ==========  ==========  ==========  ==========  ==========
   0       0.749 ns    +0.049 ns   0.762 ns    0.735 ns    0.315 ns
   1       0.703 ns    +0.003 ns   0.714 ns    0.697 ns    0.296 ns
   2       0.697 ns    -0.003 ns   0.704 ns    0.684 ns    0.297 ns
   3       0.655 ns    -0.045 ns   0.628 ns    0.621 ns    0.324 ns
   ======  ==========  ==========  ==========  ==========  ==========

The eight ACC pins of the top are listed below. The reference is 3.057 ns
at the slow corner and 1.291 ns at the fast one.

.. table:: ACC offsets, top, runs R35 and R36

   ======  ==========  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     No fill     Fast
   ======  ==========  ==========  ==========  ==========  ==========
   0       0.659 ns    -0.041 ns   0.714 ns    0.651 ns    0.256 ns
   1       0.657 ns    -0.043 ns   0.714 ns    0.647 ns    0.256 ns
   2       0.661 ns    -0.039 ns   0.721 ns    0.649 ns    0.259 ns
   3       0.678 ns    -0.022 ns   0.742 ns    0.665 ns    0.265 ns
   4       0.683 ns    -0.017 ns   0.749 ns    0.671 ns    0.266 ns
   5       0.669 ns    -0.031 ns   0.732 ns    0.654 ns    0.263 ns
   6       0.681 ns    -0.019 ns   0.742 ns    0.672 ns    0.265 ns
   7       0.688 ns    -0.012 ns   0.761 ns    0.683 ns    0.256 ns
   ======  ==========  ==========  ==========  ==========  ==========

Every CT and ACC pin meets its plan within 0.15 ns at the slow corner
with all three sets of parasitics, and no pin comes near the 1.2 ns limit.
The largest error is -0.079 ns, on CT bank 3 without the fill. The plan
holds at the slow corner only. At the fast corner the same cells give
0.296 to 0.324 ns (CT) and 0.256 to 0.266 ns (ACC), because the
registers' own tree is faster there too.

2.2 Hold cost at the fast corner
--------------------------------

Hold repair names its buffers ``hold1``, ``hold2`` and so on. The skew
report traces each hold buffer back to the clock pins and input ports
that launch through it and forward to the pins that capture. A buffer
belongs to an offset when one of that offset's SRAMs launches or captures
there. Any other buffer goes to the first of these groups that fits: a
path from an input port, a path to an output port, a path from or to a
partition pin (at the top), and a path between registers. The share is the buffer
area over the level's standard-cell area, fill cells left out, as ``make
measure`` counts it, and the budget is 2% of that area. The buffers are
those of run R35's layout, which run R36 left unchanged.

The partition's 221 hold buffers (829,253.4 um2 of standard cells) fall
into the groups below.

.. table:: Hold buffers of the partition, run R35

   =========================================  =====  ==========  ======  =========
   Paths                                      Cells  Area        Share   Of budget
   =========================================  =====  ==========  ======  =========
   Captured at a CT SRAM                      14     116.1 um2   0.014%  0.7%
   Launched from a CT SRAM                    0      0           0       0
   Launched from an input port                14     201.4 um2   0.024%  1.2%
   Captured at an output port                 79     1144.9 um2  0.138%  6.9%
   Between registers                          114    1389.8 um2  0.168%  8.4%
   Total                                      221    2852.2 um2  0.344%  17.2%
   =========================================  =====  ==========  ======  =========

The top's 757 hold buffers (540,785.5 um2 of standard cells) fall into
the groups below. Every one of them on a path to a partition pin starts
at an input port, and the paths that the partitions launch into the top's
registers carry a group of their own.

.. table:: Hold buffers of the top, run R35

   =========================================  =====  ===========  ======  =========
   Paths                                      Cells  Area         Share   Of budget
   =========================================  =====  ===========  ======  =========
   Captured at an ACC SRAM                    2      32.7 um2     0.006%  0.3%
   Launched from an ACC SRAM                  0      0            0       0
   Launched from an input port                249    3363.9 um2   0.622%  31.1%
   Captured at an output port                 54     533.4 um2    0.099%  4.9%
   Launched from a partition                  124    1478.7 um2   0.273%  13.7%
   Between registers                          328    3347.6 um2   0.619%  31.0%
   Total                                      757    8756.3 um2   1.619%  81.0%
   =========================================  =====  ===========  ======  =========

The totals are those of ``make measure`` in run R36 (0.34% and 1.62%),
within the 2% budget at both levels. The offsets' paths carry 14 buffers
in the partition, all on the data inputs (``A_DIN``) of the SRAMs and none
on ``A_ADDR``: one on bit 26 of bank 0, and 13 on bits 2, 5, 6, 7, 9, 10,
11, 15 and 19 of bank 3. The top's paths carry 2, both from the
accumulator's sum register to ``A_DIN``. One feeds bit 11 of banks 4 to 7
(and 39 registers), and the other bit 1 of bank 5. These buffers meet the
SRAM's own hold requirement, about 0.305 ns at the fast corner in the
kit's Liberty, together with the flow's hold margin. The early SRAM clock
works in their favour, so they are not a cost of the offset. The read
side, where an early clock does cost hold, carries none, because the
SRAM's clock-to-output time at the fast corner (about 2.2 ns) far exceeds
the 0.26 to 0.32 ns of offset left there.

Each SRAM's share and its worst hold slacks at the fast corner are listed
below. A buffer that feeds several SRAMs is counted at each of them, so
the ACC column adds up to 5. The slacks include the 50 ps hold
uncertainty.

.. table:: Hold cost by SRAM at the fast corner, run R35

   ======  ====  =======  ===============  ==============
   Offset  Bank  Buffers  Slack from SRAM  Slack into SRAM
   ======  ====  =======  ===============  ==============
   CT      0     1        1.878 ns         0.163 ns
   CT      1     0        1.897 ns         0.105 ns
   CT      2     0        1.892 ns         0.102 ns
   CT      3     13       1.836 ns         0.133 ns
   ACC     0     0        1.882 ns         0.280 ns
   ACC     1     0        1.881 ns         0.279 ns
   ACC     2     0        1.883 ns         0.121 ns
   ACC     3     0        1.873 ns         0.101 ns
   ACC     4     1        1.884 ns         0.163 ns
   ACC     5     2        1.875 ns         0.203 ns
   ACC     6     1        1.843 ns         0.307 ns
   ACC     7     1        1.851 ns         0.409 ns
   ======  ====  =======  ===============  ==============

Sign-off's timing of run R36 finds each level's worst hold slack at the
fast corner, on a path that no SRAM launches or captures. In the partition
it is 0.101 ns in both modes, from ``u_reference.refc_data[8]`` to
``u_correlator.refc_q[8]``, 0.001 ns below the least slack into a CT SRAM
(bank 2). At the top, with the
partitions timed by their sign-off views, it is 0.062 ns in function mode,
from the input port ``scan_in[23]`` to the partition pin
``u_channel3/scan_in[5]``, and 0.075 ns in shift mode, on the scan data
input of ``u_report.sideband[23]`` from ``pulses_in[2][3]``. The least
slack into an ACC SRAM is 0.101 ns (bank 3).

``make hold-classes HOLD_RUN=R36`` sorts the top's hold buffers by the path
that each chain of them repairs. It times every path at the fast corner in
both modes in five views: the top with the partition's views, the flat
block with sign-off's parasitics, the same with the kit's cell libraries,
and the flat block with ``make measure``'s parasitics with and without
fill. It then estimates which cells could come out while every path keeps
0.011 ns, the flat hold floor, plus a guard of 0.010 ns in every view. The
families are listed below. *Worst* is the least slack of a family's paths
over all views and both modes with the buffers in place, and *Surplus*
counts the cells that the estimate would take out.

.. table:: Hold buffers of the top by repaired path, run R36

   ======================================  =====  ===========  ======  ========  =======
   Paths                                   Cells  Area         Share   Worst     Surplus
   ======================================  =====  ===========  ======  ========  =======
   AXI inputs                              90     1072.3 um2   0.198%  0.203 ns  71
   AXI outputs                             25     308.4 um2    0.057%  0.119 ns  25
   SRAM pins                               2      32.7 um2     0.006%  0.429 ns  2
   ``cfg_clk`` and ``core_clk`` crossings  85     1088.6 um2   0.201%  0.166 ns  62
   Functional, between top registers       37     372.0 um2    0.069%  0.098 ns  32
   Partition outputs to top registers      124    1478.7 um2   0.273%  0.319 ns  124
   ``res_ready`` input                     2      21.8 um2     0.004%  0.231 ns  2
   Reset inputs                            5      63.5 um2     0.012%  0.298 ns  3
   Result stream outputs                   27     196.0 um2    0.036%  0.014 ns  0
   Sample inputs to partitions             136    1981.3 um2   0.366%  0.344 ns  136
   Scan chain ports                        18     254.0 um2    0.047%  0.044 ns  11
   Scan data between top registers         206    1887.0 um2   0.349%  0.066 ns  175
   Total                                   757    8756.3 um2   1.619%            643
   ======================================  =====  ===========  ======  ========  =======

The ports' paths carry 3,897.3 um2, 45% of the top's hold buffer area. The
sample inputs carry 136 of the 249 buffers on input paths, and their worst
path is in shift mode, where the tester drives them with a minimum input
delay of 0 ns. The estimate keeps all 27 buffers of the result stream,
whose worst path lies 0.003 ns above the floor. The estimate's 643 cells
(7,361.0 um2) would leave the top at 0.258% of its standard-cell area.
``make hold-surplus`` timed every view in both modes with those cells
taken out together, and the worst path through them kept 0.023 ns (run
R36). The buffers stay, since the top meets its 2% budget with them.

3. Method
=========

3.1 Partition trunks
--------------------

``core_clk`` enters at its south pin, passes a port buffer and rises in the
15.12 um gap between the partition column and the logic column, through
repeaters at most 480 um apart, to its mux at the height of the middle
channel. A root buffer beside the mux drives the top's own tree and the
trunk to the partitions. The four partition ``core_clk`` pins sit at the
same place on each partition, at the middle of its east edge, so the
H-tree folds into the gap. A centre buffer drives two branch buffers, and
each branch buffer drives two pins.

The branch points are placed by Elmore-delay zero-skew merging. Two
subtrees with delays t1 and t2 and loads C1 and C2 are joined by a wire of
length L, with resistance a and capacitance b per unit length. The tapping
point lies at the fraction x of L from subtree 1, where

.. code-block:: text

   x = ((t2 - t1) + a L (C2 + b L / 2)) / (a L (b L + C1 + C2))

Pins are joined first in neighbouring pairs, with t = 0 and C the pin
capacitance of the partition's slow plan view, which the top is built
against (73.0 fF for ``core_clk`` in run R35). The pairs are then joined
with the branch buffer's input capacitance as load (17.3 fF for
``sg13g2_buf_16``, the top of its rise range in the kit's slow Liberty).
The wire values are the clock wire RC of the platform, 2.486 ohm and
0.145 fF per um. The merges of run R35, from the top's clock tree log,
give the points below. The log does not print the loads, but the delay
that it prints below each merge agrees with them (0.1175 ns below each
pair and 0.2950 ns below the centre).

.. table:: core_clk merge points, run R35 (x = 1,772.04 um)

   =================================  ==========  ========  ===========
   Merge                              Wire        Fraction  Point (y)
   =================================  ==========  ========  ===========
   ``u_channel3`` and ``u_channel2``  896.6 um    0.5000    886.41 um
   ``u_channel1`` and ``u_channel0``  896.6 um    0.5000    2,647.89 um
   The two pairs                      1,761.5 um  0.5000    1,767.15 um
   =================================  ==========  ========  ===========

The four pins carry the same load, so every merge falls at the middle of
its wire, and the formula places any difference in load or in a
partition's pin position without a change of script. The wires and points
follow from the frozen outline and pins. In run R35 the four pins arrived
at 1.366 ns at placement, the same to the picosecond.

``smp_clk`` enters on the west edge at the height of the middle channel.
Its port buffer and mux stand in the 15.36 um sample band west of the
partitions (x = 10.08 um), and its root buffer beside the mux. The same
merging places its tree on a column in the middle of the sample band
(x = 17.76 um). In run R35 the pin load was 76.4 fF in the slow plan
view. The pair wires were 896.8 um, with points at 886.41 um and
2,647.89 um and the centre at 1,767.15 um, and the four pins arrived at
0.867 to 0.868 ns at placement.

3.2 CT offset
-------------

The four CT pins leave the clock net before the tree is built, because
the tree builder ignores latencies set on pins. After the tree, each pin
is hung on an earlier tap. Taps are the outputs of the tree's own
buffers (``sg13g2_buf_4`` and larger) reached from the clock pin through
buffers and an even number of inverters, never behind a clock gate, with
at most eight loads and within 700 um of the pin. Each pin gets a leaf
buffer 12 um from it and a head cell beside the tap's driver, so that
the long wire loads the head and not the tap.

The head cell is a buffer or a delay cell. The pair of tap and head whose
guessed arrival lies nearest the target is tried first, and each try
replaces the guess with what it measures. A miss beyond 0.05 ns is undone
and the next pair is tried. Where no pair comes within 0.05 ns, the best
try is kept if it lies within 0.10 ns.

In run R35 the mean register arrival at placement was 1.661 ns, so the
target was 0.961 ns, and 107 taps were candidates. Banks 0 and 1 hang on
``clknet_2_1_0_core_clk`` and bank 2 on ``clknet_2_0__f_core_clk``, each
through an ``sg13g2_buf_8`` head, and came within 0.026 ns at the first
try. For bank 3 no pair came within 0.05 ns in 16 tries, and the best,
0.067 ns late, was kept. It hangs on the root net ``clknet_0_core_clk``
through an ``sg13g2_dlygate4sd1_1`` head. The placement estimate gave
offsets of 0.728, 0.689, 0.684 and 0.643 ns. Routing moved them by -0.013
to +0.013 ns by the flow's extraction (the partition's final clock report,
nominal RC with fill).

3.3 Top registers
-----------------

The top's registers of ``core_clk`` and of ``cfg_clk`` (``core_clk`` divided
by 2 outside the block and edge-aligned) are one group. Their trees are
built by the tree builder from the two root buffers, with the partition
pins and the ACC pins taken off the clock nets. The mean register arrival
behind the partition pin is read from the partition's clock report
(1.713 ns in run R35). The goal of the top's mean is the mean arrival at
the partition pins plus that figure. A chain of delay cells at the root
of the top's tree, and another at the root of the ``cfg_clk`` tree,
brings each mean to the goal within 0.05 ns. Where the top's tree is the
later one, the chain goes in front of the partition trunk instead.

In run R35 the goal was 3.079 ns. The top's ``core_clk`` tree came
0.272 ns before it and got one ``sg13g2_dlygate4sd1_1``, which left it
0.025 ns early, so the partition trunk got no chain. The ``cfg_clk`` tree
was 1.039 ns early and got three cells (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd1_1``), which left it
0.046 ns late. After the ACC taps the top's registers arrived 0.025 ns
before the partitions', within 0.05 ns, so no final chain went in front
of the trunk.

3.4 ACC offset
--------------

The ACC pins are gated by the accumulator's clock gate and stay behind it.
The gate is fed from the root buffer over its own repeaters, and a delay
chain at its output brings the registers behind it back to their arrival.
In run R35 the tree builder had left the gate output at 2.331 ns, with
354 registers behind it at 3.057 ns, and the gate's clock input came at
1.077 ns once fed from the root. Three cells (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_4``) restored the registers to
within 0.017 ns.

A strong tap buffer on the gate output feeds one head buffer for each
SRAM, which drives the long wire to a delay cell beside the SRAM pin. The
delay cell is chosen by trial, and small trim cells are added in front of
it where no choice meets the target within 0.05 ns. In run R35 banks 0, 1
and 6 met it at the first try with an ``sg13g2_dlygate4sd3_1``, banks 2
to 5 kept that cell with one trim cell each, and bank 7 an
``sg13g2_dlygate4sd2_1`` with two. No pin had moved beyond 0.05 ns once
all were in place, so none was placed again.

The SRAM pins are aimed 0.10 ns earlier than the plan, because routing
makes these paths slower against the registers than the placement
estimate does. In run R35 the placement estimate gave offsets of 0.767 to
0.802 ns. Routed, at the slow corner's RC without fill, banks 0 to 6 came
0.115 to 0.136 ns lower and bank 7 0.192 ns lower.

After detailed routing, the flow therefore extracts the top at the slow
corner's RC without fill, as sign-off does, and measures every ACC offset
against the mean flip-flop arrival as ``make measure`` counts it. A pin
outside 0.60 to 0.77 ns has its head, trim and delay cells resized in
place, to masters no wider than their own, so that no other cell moves.
The choice nearest 0.685 ns on the routed parasitics is kept, where each
resized cell counts as 0.02 ns further off and a head may leave at most
0.5 ns of slew on its wire. The nets of the resized cells are routed
again and the top is measured once more, for at most three rounds. The
window stops 0.07 ns above the plan, because the fill, drawn afterwards,
adds 0.063 to 0.078 ns to every ACC offset (run R36, ``make measure``
against ``make measure-nofill``).

In run R35 the first measurement found banks 0 to 6 inside the window and
bank 7 at 0.579 ns. Bank 7's first trim cell became an ``sg13g2_buf_1``
in place of an ``sg13g2_dlygate4sd1_1``, and the second measurement found
all eight pins inside the window. The table below gives the ACC offsets
of run R35 at the slow corner before and after the step, in ns. Section
2.1 gives them after the fill and with sign-off's parasitics.

.. table:: ACC offsets before and after the routed step in ns, run R35

   ======  ==========  ==========  ==========
   Bank    Estimate    Before      After
   ======  ==========  ==========  ==========
   0       0.767       0.652       0.652
   1       0.780       0.648       0.648
   2       0.776       0.650       0.650
   3       0.788       0.667       0.667
   4       0.797       0.672       0.672
   5       0.792       0.656       0.656
   6       0.802       0.673       0.673
   7       0.771       0.579       0.684
   ======  ==========  ==========  ==========

*Estimate* is the placement estimate after the tree, and *Before* and
*After* are the step's own measurements on the routed wires without fill.

3.5 Scan shift
--------------

In shift mode ``scan_clk`` drives both trees through the muxes. It rises
in the same gap to the ``core_clk`` and ``cfg_clk`` muxes and runs on
west along the middle channel to the ``smp_clk`` mux in the sample band.
The partition's ``smp_clk`` tree keeps its own latency (its registers
arrive 0.868 ns after the pin, against 1.713 ns for ``core_clk``, in run
R35), because a delay at its root would have to be made up again on every
sample input at the top. The few shift
paths between the two trees are padded in the partition.

At the top, the earlier of the partitions' two clock pins is delayed in
shift mode. Where the ``core_clk`` side is the earlier one, a chain on the
scan inputs of the ``core_clk`` and ``cfg_clk`` muxes delays it, which
leaves the functional clocks alone. It aims one tolerance (0.05 ns) before
the ``smp_clk`` pins, because the capture FIFO's write pointer and data
cross from ``smp_clk`` to ``core_clk`` with little hold to spare in shift,
and the fill slows the longer ``core_clk`` trunk more than the ``smp_clk``
one. Where the ``smp_clk`` side is the earlier one, its chain sits at the
root of its tree. In run R35 the ``core_clk`` side came 0.386 ns early at
placement (1.475 against 1.861 ns), and one ``sg13g2_dlygate4sd2_1`` left
it 0.065 ns early (1.793 against 1.858 ns). Section 4 gives the routed
arrivals.

4. Achieved balance
===================

The figures below are ``make measure``'s for run R36, with the flow's own
extraction at the slow corner's RC, which counts the release fill. The
figures of one level use that level's routed parasitics, and the flat
figures read every partition copy as its routed netlist and parasitics.
Register counts include latches, while the reference of section 2 counts
flip-flops only.

.. table:: Clock figures, run R36

   ================================================  ===============  ========
   Figure                                            Value            Limit
   ================================================  ===============  ========
   Partition ``core_clk`` pin spread                 0.010 ns         0.15 ns
   ``core_clk`` insertion, port to any register      3.558 ns         5.1 ns
   ``core_clk`` insertion, top tree                  3.424 ns         5.1 ns
   ``core_clk`` insertion, partition tree            2.027 ns         5.1 ns
   ``core_clk`` skew, all registers, flat            0.323 ns         0.6 ns
   ``core_clk`` skew, top registers                  0.191 ns         0.6 ns
   ``core_clk`` skew, partition registers            0.233 ns         0.6 ns
   ``cfg_clk`` skew, top registers                   0.008 ns         0.6 ns
   ``smp_clk`` skew, flat                            0.022 ns         0.6 ns
   Top flip-flop mean, ``core_clk`` and ``cfg_clk``  3.044, 3.137 ns
   ================================================  ===============  ========

The top's flip-flop means are from the top's final clock report of run
R36 (the flow's extraction at nominal RC, with fill). The routed
``cfg_clk`` registers arrive 0.093 ns after the ``core_clk`` registers,
and 0.106 ns after them in the top's clock report after the tree (run
R35), which uses placement parasitics.

In shift mode the placement estimate put the partitions' ``core_clk`` and
``smp_clk`` pins at 1.793 ns and 1.858 ns (run R35). Routed, with ``make
measure``'s slow parasitics of run R36, they arrive at 1.833 ns and
1.797 ns (means of the four pins, midway between early and late), so the
``core_clk`` side ends 0.036 ns after the ``smp_clk`` side, not before it
as the shift chain aimed. Without fill it ends 0.033 ns after, and with
sign-off's slow parasitics 0.023 ns after. The flat shift timing of
``make measure`` in run R36 gives a worst hold slack of 0.278 ns at the
slow corner and 0.072 ns at the fast one, and 0.066 ns at the fast corner
without fill. With sign-off's parasitics the flat shift hold at the fast
corner is 0.050 ns (``make hold-classes``, run R36).
