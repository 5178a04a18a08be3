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
figures are at the slow corner (1.08 V, 125 C) unless a corner is named,
and they come from the signed-off run R10 (commit ``ee60a59``) unless
another run is named.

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

The values below are read from the routed databases of run R10 with
sign-off's own parasitics of each corner and the cell libraries that
sign-off reads, one corner per session, with propagated clocks. ``make
skew-report SKEW_RUN=R10`` writes them to ``build/measure/skew/skew.rpt``.
The slow error is against the plan of 0.7 ns. The column *measure* is the
figure that ``make measure`` printed for run R10, which times the same
database with the flow's own extraction. The report reproduces it to the
picosecond before it reads sign-off's parasitics. Sign-off's slow SPEF
scales every capacitance by 1.12, which slows the registers' large tree
more than the SRAM taps. The reference moves by 0.082 ns in the partition
and by 0.151 ns in the top, and the offsets by -0.005 to +0.049 ns. The
two copies of the cell libraries change them by 1 ps at most.

The four CT pins of the partition are listed below. The reference is
1.561 ns at the slow corner and 0.657 ns at the fast one.

.. table:: CT offsets, each partition, run R10

   ======  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     Fast
   ======  ==========  ==========  ==========  ==========
   0       0.702 ns    +0.002 ns   0.676 ns    0.302 ns
   1       0.609 ns    -0.091 ns   0.602 ns    0.251 ns
   2       0.681 ns    -0.019 ns   0.667 ns    0.288 ns
   3       0.639 ns    -0.061 ns   0.618 ns    0.273 ns
   ======  ==========  ==========  ==========  ==========

The eight ACC pins of the top are listed below. The reference is 2.938 ns
at the slow corner and 1.235 ns at the fast one.

.. table:: ACC offsets, top, run R10

   ======  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     Fast
   ======  ==========  ==========  ==========  ==========
   0       0.691 ns    -0.009 ns   0.696 ns    0.235 ns
   1       0.690 ns    -0.010 ns   0.675 ns    0.244 ns
   2       0.714 ns    +0.014 ns   0.678 ns    0.271 ns
   3       0.673 ns    -0.027 ns   0.644 ns    0.254 ns
   4       0.649 ns    -0.051 ns   0.602 ns    0.250 ns
   5       0.652 ns    -0.048 ns   0.603 ns    0.252 ns
   6       0.668 ns    -0.032 ns   0.620 ns    0.263 ns
   7       0.661 ns    -0.039 ns   0.631 ns    0.244 ns
   ======  ==========  ==========  ==========  ==========

Every pin meets its plan within 0.15 ns at the slow corner by both
extractions, and none comes near the 1.2 ns limit. The plan holds at the
slow corner only. At the fast corner the same cells give 0.251 to 0.302 ns
(CT) and 0.235 to 0.271 ns (ACC), because the registers' own tree is
faster there too.

2.2 Hold cost at the fast corner
--------------------------------

Hold repair names its buffers ``hold1``, ``hold2`` and so on. Each hold
buffer of run R10 is traced back to the clock pins and input ports that
launch through it and forward to the pins that capture. A buffer belongs
to an offset when one of that offset's SRAMs launches or captures there.
The share is the buffer area over the level's standard-cell area, fill
cells left out, as ``make measure`` counts it, and the budget is 2% of
that area.

The partition's 201 hold buffers (650,995.8 um2 of standard cells) fall
into the groups below.

.. table:: Hold buffers of the partition, run R10

   =========================================  =====  ==========  ======  =========
   Paths                                      Cells  Area        Share   Of budget
   =========================================  =====  ==========  ======  =========
   Captured at a CT SRAM                      22     264.9 um2   0.041%  2.0%
   Launched from a CT SRAM                    0      0           0       0
   Launched from an input port                57     765.7 um2   0.118%  5.9%
   Captured at an output port                 79     1126.7 um2  0.173%  8.7%
   Between registers                          43     587.9 um2   0.090%  4.5%
   Total                                      201    2745.2 um2  0.422%  21.1%
   =========================================  =====  ==========  ======  =========

The top's 788 hold buffers (601,999.8 um2 of standard cells) fall into
the groups below. Every one of them on a path to a partition pin starts
at an input port.

.. table:: Hold buffers of the top, run R10

   =========================================  =====  ===========  ======  =========
   Paths                                      Cells  Area         Share   Of budget
   =========================================  =====  ===========  ======  =========
   Captured at an ACC SRAM                    35     379.2 um2    0.063%  3.1%
   Launched from an ACC SRAM                  0      0            0       0
   Launched from an input port                401    5907.7 um2   0.981%  49.1%
   Captured at an output port                 205    3195.2 um2   0.531%  26.5%
   Between registers                          147    1460.6 um2   0.243%  12.1%
   Total                                      788    10942.6 um2  1.818%  90.9%
   =========================================  =====  ===========  ======  =========

The totals are those of ``make measure`` for run R10 (0.42% and 1.82%).
The offsets' paths carry 22 and 35 buffers, all on the address and data
inputs of the SRAMs. In the partition 20 sit on ``A_DIN`` and 2 on
``A_ADDR``, and in the top 26 on ``A_DIN`` and 9 on ``A_ADDR``. These
buffers meet the SRAM's own hold requirement, about 0.305 ns at the fast
corner in the kit's Liberty, together with the flow's hold margin. The
early SRAM clock works in their favour, so they are not a cost of the
offset. The read side, where an early clock does cost hold, carries none,
because the SRAM's clock-to-output time at the fast corner (about 2.2 ns)
far exceeds the 0.25 to 0.30 ns of offset left there.

Each SRAM's share and its worst hold slacks at the fast corner are listed
below. The slacks include the 50 ps hold uncertainty. The least input
slack of each level (CT bank 1, 0.084 ns, and ACC bank 7, 0.067 ns) is
also that level's worst hold slack in sign-off's report of run R10.

.. table:: Hold cost by SRAM at the fast corner, run R10

   ======  ====  =======  ===============  ==============
   Offset  Bank  Buffers  Slack from SRAM  Slack into SRAM
   ======  ====  =======  ===============  ==============
   CT      0     4        1.909 ns         0.112 ns
   CT      1     10       1.957 ns         0.084 ns
   CT      2     6        1.982 ns         0.151 ns
   CT      3     2        1.926 ns         0.120 ns
   ACC     0     2        1.989 ns         0.141 ns
   ACC     1     2        2.012 ns         0.119 ns
   ACC     2     9        1.989 ns         0.172 ns
   ACC     3     0        1.997 ns         0.090 ns
   ACC     4     1        2.008 ns         0.099 ns
   ACC     5     1        1.989 ns         0.116 ns
   ACC     6     5        2.009 ns         0.101 ns
   ACC     7     15       1.973 ns         0.067 ns
   ======  ====  =======  ===============  ==============

Most of the top's budget goes to the ports. The sample inputs that cross
the top into the partitions carry 324 of the 401 buffers on input paths,
because their minimum input delay is 0.8 ns. The result stream and the
read data of the register interface carry 192 of the 205 on output paths.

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
capacitance of the partition's Liberty view (7.3 fF for ``core_clk`` in
run R10). The pairs are then joined with the branch buffer's input
capacitance (17.3 fF) as load. The wire values are the clock wire RC of
the platform, 2.486 ohm and 0.145 fF per um. The merges of run R10, from
the top's clock tree log, give the points below.

.. table:: core_clk merge points, run R10 (x = 1,834.92 um)

   =================================  =======  ==========  ========  ===========
   Merge                              Load     Wire        Fraction  Point (y)
   =================================  =======  ==========  ========  ===========
   ``u_channel3`` and ``u_channel2``  7.3 fF   923.0 um    0.5000    928.20 um
   ``u_channel1`` and ``u_channel0``  7.3 fF   923.0 um    0.5000    2,742.60 um
   The two pairs                      17.3 fF  1,814.4 um  0.5000    1,835.40 um
   =================================  =======  ==========  ========  ===========

The four pins carry the same load, so every merge falls at the middle of
its wire, and the formula places any difference in load or in a
partition's pin position without a change of script. In run R10 the four
pins arrived within 0.001 ns of one another at placement.

``smp_clk`` enters on the west edge at the height of the middle channel.
Its port buffer and mux stand in the 15.36 um sample band west of the
partitions (x = 20.16 um), and its root buffer beside the mux. The same
merging places its tree on a column in the middle of the sample band
(x = 27.84 um). In run R10 the pin load was 4.5 fF and the pair wires
923.3 um, with points at 928.20 um and 2,742.60 um and the centre at
1,835.40 um.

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

In run R10 the mean register arrival at placement was 1.349 ns, so the
target was 0.649 ns, and 117 taps were candidates. All four pins hang on
one tap net (``clknet_2_0_0_core_clk``) through ``sg13g2_buf_8`` heads.
Banks 0 and 2 came within 0.015 ns at the first try. For banks 1 and 3
no pair came closer than 0.098 ns and 0.095 ns late, and those tries were
kept. The placement estimate gave offsets
of 0.688, 0.610, 0.698 and 0.622 ns, and routing took 0.004 to 0.031 ns
from them.

3.3 Top registers
-----------------

The top's registers of ``core_clk`` and of ``cfg_clk`` (``core_clk`` divided
by 2 outside the block and edge-aligned) are one group. Their trees are
built by the tree builder from the two root buffers, with the partition
pins and the ACC pins taken off the clock nets. The mean register arrival
behind the partition pin is read from the partition's clock report
(1.479 ns in run R10). The goal of the top's mean is the mean arrival at
the partition pins plus that figure. A chain of delay cells at the root
of the top's tree, and another at the root of the ``cfg_clk`` tree,
brings each mean to the goal within 0.05 ns. Where the top's tree is the
later one, the chain goes in front of the partition trunk instead.

In run R10 the goal was 2.942 ns. The ``core_clk`` tree came within
0.001 ns of it and needed no chain. The ``cfg_clk`` tree was 0.719 ns
early and got two cells (``sg13g2_dlygate4sd2_1`` and ``sg13g2_buf_4``).
After the ACC taps the top's registers arrived 0.007 ns before the
partitions', so no final chain went in front of the trunk.

3.4 ACC offset
--------------

The ACC pins are gated by the accumulator's clock gate and stay behind it.
The gate is fed from the root buffer over its own repeaters, and a delay
chain at its output brings its 661 registers back to their arrival. In
run R10 the tree builder had left the gate output at 2.019 ns, and the
gate's clock input came at 1.135 ns once fed from the root. One
``sg13g2_dlygate4sd3_1`` restored the registers to within 0.015 ns.

A strong tap buffer on the gate output feeds one head buffer for each
SRAM, which drives the long wire to a delay cell beside the SRAM pin. The
delay cell is chosen by trial, and small trim cells are added in front of
it where no choice meets the target within 0.05 ns. Six of the eight pins
needed one trim cell in run R10, and two pins that had moved beyond
0.05 ns once all were in place were placed again.

The SRAM pins are aimed 0.10 ns earlier than the plan, because routing
makes these paths slower against the registers than the placement
estimate does. In run R10 the placement estimate gave offsets of 0.781 to
0.839 ns, and routing took 0.085 to 0.236 ns from them (0.171 ns on
average), more than the 0.10 ns allowed. The routed offsets therefore lie
below the plan, by 0.051 ns at most with sign-off's parasitics.

3.5 Scan shift
--------------

In shift mode ``scan_clk`` drives both trees through the muxes. It rises
in the same gap to the ``core_clk`` and ``cfg_clk`` muxes and runs on
west along the middle channel to the ``smp_clk`` mux in the sample band.
In release 1.0 the partition's ``smp_clk`` tree was delayed at its root
to the mean of ``core_clk`` (in run R10 one ``sg13g2_dlygate4sd1_1`` left
0.028 ns of a 0.422 ns gap). From release 1.1 on it keeps its own latency,
and the few shift paths between the two trees are padded in the partition,
because the delay had to be made up again on every sample input at the
top (run R13). The partition's two clock pins still arrive together. In
run R10 the ``core_clk`` side came 0.374 ns early at placement, and a chain
on the scan inputs of the ``core_clk`` and ``cfg_clk`` muxes delays it,
which leaves the functional clocks alone. Where the ``smp_clk`` side is
the earlier one, its chain sits at the root of its tree.

4. Achieved balance
===================

The figures below are ``make measure``'s for run R10, with the flow's own
extraction. Flat figures are measured with every partition copy read as
its routed netlist and parasitics. Register counts include latches, while
the reference of section 2 counts flip-flops only.

.. table:: Clock figures, run R10

   ================================================  ===============  ========
   Figure                                            Value            Limit
   ================================================  ===============  ========
   Partition ``core_clk`` pin spread                 0.036 ns         0.15 ns
   ``core_clk`` insertion, port to any register      3.192 ns         5.1 ns
   ``core_clk`` insertion, partition tree            1.682 ns         5.1 ns
   ``core_clk`` skew, all registers, flat            0.318 ns         0.6 ns
   ``core_clk`` skew, top registers                  0.227 ns         0.6 ns
   ``core_clk`` skew, partition registers            0.134 ns         0.6 ns
   ``cfg_clk`` skew, top registers                   0.035 ns         0.6 ns
   ``smp_clk`` skew, flat                            0.016 ns         0.6 ns
   Top flip-flop mean, ``core_clk`` and ``cfg_clk``  2.787, 2.694 ns
   ================================================  ===============  ========

The top's flip-flop means are from the top's final clock report of the
same build. The routed ``cfg_clk`` registers lie 0.093 ns ahead of the
``core_clk`` registers, against 0.011 ns in the placement estimate.

In shift mode the estimate at placement put the partitions' ``core_clk``
and ``smp_clk`` pins at 1.985 ns and 1.956 ns. The routed shift arrivals
were not measured apart from the flat shift timing, whose worst hold slack
is 0.233 ns at the slow corner and 0.071 ns at the fast one.
