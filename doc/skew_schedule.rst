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
and they come from the signed-off run R19 (commit ``42ef9e9``) unless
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

The values below are read from the routed databases of run R19 with
sign-off's own parasitics of each corner and the cell libraries that
sign-off reads, one corner per session, with propagated clocks. ``make
skew-report SKEW_RUN=R19`` wrote them to ``build/measure/skew/skew.rpt``.
The slow error is against the plan of 0.7 ns. The column *measure* is the
figure that ``make measure`` printed for run R19, which times the same
database with the flow's own extraction. The report reproduces it to the
picosecond before it reads sign-off's parasitics. Sign-off's slow SPEF
scales every capacitance by 1.12, which slows the registers' large tree
more than the SRAM taps. The reference moves by 0.088 ns in the partition
and by 0.174 ns in the top, and the offsets by +0.024 to +0.073 ns. In
run R10 the two copies of the cell libraries changed them by 1 ps at most.

The four CT pins of the partition are listed below. The reference is
1.588 ns at the slow corner and 0.666 ns at the fast one.

.. table:: CT offsets, each partition, run R19

   ======  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     Fast
   ======  ==========  ==========  ==========  ==========
   0       0.738 ns    +0.038 ns   0.708 ns    0.331 ns
   1       0.649 ns    -0.051 ns   0.625 ns    0.289 ns
   2       0.733 ns    +0.033 ns   0.704 ns    0.330 ns
   3       0.676 ns    -0.024 ns   0.648 ns    0.304 ns
   ======  ==========  ==========  ==========  ==========

The eight ACC pins of the top are listed below. The reference is 3.113 ns
at the slow corner and 1.337 ns at the fast one.

.. table:: ACC offsets, top, run R19

   ======  ==========  ==========  ==========  ==========
   Bank    Slow        Error       Measure     Fast
   ======  ==========  ==========  ==========  ==========
   0       0.749 ns    +0.049 ns   0.708 ns    0.299 ns
   1       0.687 ns    -0.013 ns   0.637 ns    0.280 ns
   2       0.661 ns    -0.039 ns   0.605 ns    0.267 ns
   3       0.657 ns    -0.043 ns   0.599 ns    0.265 ns
   4       0.668 ns    -0.032 ns   0.595 ns    0.266 ns
   5       0.658 ns    -0.042 ns   0.587 ns    0.264 ns
   6       0.666 ns    -0.034 ns   0.610 ns    0.268 ns
   7       0.598 ns    -0.102 ns   0.566 ns    0.215 ns
   ======  ==========  ==========  ==========  ==========

Every pin meets its plan within 0.15 ns at the slow corner by both
extractions, and none comes near the 1.2 ns limit. ACC bank 7 has the
least margin, 0.102 ns below the plan with sign-off's parasitics and
0.134 ns below it by the flow's extraction. The plan holds at the slow
corner only. At the fast corner the same cells give 0.289 to 0.331 ns
(CT) and 0.215 to 0.299 ns (ACC), because the registers' own tree is
faster there too.

2.2 Hold cost at the fast corner
--------------------------------

Hold repair names its buffers ``hold1``, ``hold2`` and so on. Each hold
buffer of run R19 is traced back to the clock pins and input ports that
launch through it and forward to the pins that capture. A buffer belongs
to an offset when one of that offset's SRAMs launches or captures there.
The share is the buffer area over the level's standard-cell area, fill
cells left out, as ``make measure`` counts it, and the budget is 2% of
that area.

The partition's 202 hold buffers (605,940.7 um2 of standard cells) fall
into the groups below.

.. table:: Hold buffers of the partition, run R19

   =========================================  =====  ==========  ======  =========
   Paths                                      Cells  Area        Share   Of budget
   =========================================  =====  ==========  ======  =========
   Captured at a CT SRAM                      10     114.3 um2   0.019%  0.9%
   Launched from a CT SRAM                    0      0           0       0
   Launched from an input port                18     170.6 um2   0.028%  1.4%
   Captured at an output port                 81     1192.1 um2  0.197%  9.8%
   Between registers                          93     1226.5 um2  0.202%  10.1%
   Total                                      202    2703.5 um2  0.446%  22.3%
   =========================================  =====  ==========  ======  =========

The top's 839 hold buffers (543,122.5 um2 of standard cells) fall into
the groups below. Every one of them on a path to a partition pin starts
at an input port. The paths that the partitions launch into the top's
registers carry a group of their own.

.. table:: Hold buffers of the top, run R19

   =========================================  =====  ===========  ======  =========
   Paths                                      Cells  Area         Share   Of budget
   =========================================  =====  ===========  ======  =========
   Captured at an ACC SRAM                    2      29.0 um2     0.005%  0.3%
   Launched from an ACC SRAM                  0      0            0       0
   Launched from an input port                252    3376.6 um2   0.622%  31.1%
   Captured at an output port                 196    2982.9 um2   0.549%  27.5%
   Launched from a partition                  96     1190.2 um2   0.219%  11.0%
   Between registers                          293    3135.3 um2   0.577%  28.9%
   Total                                      839    10714.0 um2  1.973%  98.6%
   =========================================  =====  ===========  ======  =========

The totals are those of ``make measure`` for run R19 (0.45% and 1.97%).
The offsets' paths carry 10 buffers in the partition and 2 in the top,
all on the data inputs (``A_DIN``) of the SRAMs and none on ``A_ADDR``.
One buffer of the top feeds bit 17 of banks 4 and 5, and the other feeds
bit 30 of all eight banks. These buffers meet the SRAM's own hold
requirement, about 0.305 ns at the fast corner in the kit's Liberty,
together with the flow's hold margin. The early SRAM clock works in their
favour, so they are not a cost of the offset. The read side, where an
early clock does cost hold, carries none, because the SRAM's
clock-to-output time at the fast corner (about 2.2 ns) far exceeds the
0.22 to 0.33 ns of offset left there.

Each SRAM's share and its worst hold slacks at the fast corner are listed
below. A buffer that feeds several SRAMs is counted at each of them, so
the ACC column adds up to 10. The slacks include the 50 ps hold
uncertainty. The least input slack of the partition (CT bank 1,
0.093 ns) is also its worst hold slack in sign-off's report of run R19.
The least input slack of the top (ACC bank 3, 0.079 ns) is not. The top's
worst hold slack in that report is 0.044 ns at the fast corner, on the
scan data input of ``u_accum.sum_valid`` from ``u_power.out_valid``, away
from the SRAMs.

.. table:: Hold cost by SRAM at the fast corner, run R19

   ======  ====  =======  ===============  ==============
   Offset  Bank  Buffers  Slack from SRAM  Slack into SRAM
   ======  ====  =======  ===============  ==============
   CT      0     3        1.957 ns         0.134 ns
   CT      1     5        1.904 ns         0.093 ns
   CT      2     2        1.945 ns         0.194 ns
   CT      3     0        1.883 ns         0.135 ns
   ACC     0     1        1.846 ns         0.360 ns
   ACC     1     1        1.862 ns         0.340 ns
   ACC     2     1        1.886 ns         0.117 ns
   ACC     3     1        1.887 ns         0.079 ns
   ACC     4     2        1.888 ns         0.198 ns
   ACC     5     2        1.894 ns         0.195 ns
   ACC     6     1        1.915 ns         0.460 ns
   ACC     7     1        1.913 ns         0.423 ns
   ======  ====  =======  ===============  ==============

Most of the top's budget goes to the ports. The sample inputs that cross
the top into the partitions carry 136 of the 252 buffers on input paths,
because their minimum input delay is 0.8 ns. The result stream and the
read data of the register interface carry 181 of the 196 on output paths.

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
capacitance (17.3 fF in run R10) as load. The wire values are the clock
wire RC of the platform, 2.486 ohm and 0.145 fF per um. The merges of
run R19, from the top's clock tree log, give the points below. The log
does not print the loads.

.. table:: core_clk merge points, run R19 (x = 1,772.04 um)

   =================================  ==========  ========  ===========
   Merge                              Wire        Fraction  Point (y)
   =================================  ==========  ========  ===========
   ``u_channel3`` and ``u_channel2``  896.6 um    0.5000    886.41 um
   ``u_channel1`` and ``u_channel0``  896.6 um    0.5000    2,647.89 um
   The two pairs                      1,761.5 um  0.5000    1,767.15 um
   =================================  ==========  ========  ===========

The four pins carry the same load, so every merge falls at the middle of
its wire, and the formula places any difference in load or in a
partition's pin position without a change of script. In run R19 the four
pins arrived within 0.001 ns of one another at placement.

``smp_clk`` enters on the west edge at the height of the middle channel.
Its port buffer and mux stand in the 15.36 um sample band west of the
partitions (x = 10.08 um), and its root buffer beside the mux. The same
merging places its tree on a column in the middle of the sample band
(x = 17.76 um). In run R10 the pin load was 4.5 fF. In run R19 the pair
wires were 896.8 um, with points at 886.41 um and 2,647.89 um and the
centre at 1,767.15 um.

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

In run R19 the mean register arrival at placement was 1.546 ns, so the
target was 0.846 ns, and 102 taps were candidates. All four pins hang on
one tap net (``clknet_1_0_0_core_clk``), banks 0 and 2 through
``sg13g2_buf_2`` heads and banks 1 and 3 through ``sg13g2_buf_4`` heads.
Banks 0 and 2 came within 0.016 ns at the first try, and bank 3 came
within 0.041 ns at the second. For bank 1 no pair came closer than
0.053 ns late, and that try was kept. The placement estimate gave offsets
of 0.692, 0.649, 0.720 and 0.664 ns. Routing moved them by -0.024 to
+0.016 ns by the flow's extraction.

3.3 Top registers
-----------------

The top's registers of ``core_clk`` and of ``cfg_clk`` (``core_clk`` divided
by 2 outside the block and edge-aligned) are one group. Their trees are
built by the tree builder from the two root buffers, with the partition
pins and the ACC pins taken off the clock nets. The mean register arrival
behind the partition pin is read from the partition's clock report
(1.500 ns in run R19). The goal of the top's mean is the mean arrival at
the partition pins plus that figure. A chain of delay cells at the root
of the top's tree, and another at the root of the ``cfg_clk`` tree,
brings each mean to the goal within 0.05 ns. Where the top's tree is the
later one, the chain goes in front of the partition trunk instead.

In run R19 the goal was 2.973 ns. The top's ``core_clk`` tree was the
later one, by 0.157 ns, so one ``sg13g2_buf_4`` went in front of the
partition trunk and left 0.015 ns. The ``cfg_clk`` tree was 0.834 ns
early and got two cells (``sg13g2_dlygate4sd3_1`` and
``sg13g2_dlygate4sd2_1``), which left it 0.016 ns late. After the ACC taps
the top's registers arrived 0.005 ns after the partitions', within
0.05 ns, so no final chain went in front of the trunk.

3.4 ACC offset
--------------

The ACC pins are gated by the accumulator's clock gate and stay behind it.
The gate is fed from the root buffer over its own repeaters, and a delay
chain at its output brings the registers behind it back to their arrival.
In run R19 the tree builder had left the gate output at 2.283 ns, with
354 registers behind it, and the gate's clock input came at 1.122 ns once
fed from the root. Two cells (``sg13g2_dlygate4sd3_1`` and
``sg13g2_dlygate4sd2_1``) restored the registers to within 0.030 ns.

A strong tap buffer on the gate output feeds one head buffer for each
SRAM, which drives the long wire to a delay cell beside the SRAM pin. The
delay cell is chosen by trial, and small trim cells are added in front of
it where no choice meets the target within 0.05 ns. In run R19 six of the
eight pins needed one trim cell, bank 1 needed two and bank 7 none. Two
pins (banks 0 and 1) that had moved beyond 0.05 ns once all were in place
were placed again.

The SRAM pins are aimed 0.10 ns earlier than the plan, because routing
makes these paths slower against the registers than the placement
estimate does. In run R19 the placement estimate gave offsets of 0.760 to
0.839 ns, and routing took 0.131 to 0.222 ns from them by the flow's
extraction (0.170 ns on average), more than the 0.10 ns allowed. With
sign-off's parasitics the routed offsets of banks 1 to 7 therefore lie
below the plan, by 0.102 ns at most (bank 7). Bank 0 lost the least to
routing and lies 0.049 ns above the plan.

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
run R19 the ``core_clk`` side came 0.244 ns early at placement, and a chain
on the scan inputs of the ``core_clk`` and ``cfg_clk`` muxes delays it,
which leaves the functional clocks alone. Where the ``smp_clk`` side is
the earlier one, its chain sits at the root of its tree.

4. Achieved balance
===================

The figures below are ``make measure``'s for run R19, with the flow's own
extraction. Flat figures are measured with every partition copy read as
its routed netlist and parasitics. Register counts include latches, while
the reference of section 2 counts flip-flops only.

.. table:: Clock figures, run R19

   ================================================  ===============  ========
   Figure                                            Value            Limit
   ================================================  ===============  ========
   Partition ``core_clk`` pin spread                 0.031 ns         0.15 ns
   ``core_clk`` insertion, port to any register      3.348 ns         5.1 ns
   ``core_clk`` insertion, partition tree            1.722 ns         5.1 ns
   ``core_clk`` skew, all registers, flat            0.313 ns         0.6 ns
   ``core_clk`` skew, top registers                  0.229 ns         0.6 ns
   ``core_clk`` skew, partition registers            0.170 ns         0.6 ns
   ``cfg_clk`` skew, top registers                   0.015 ns         0.6 ns
   ``smp_clk`` skew, flat                            0.036 ns         0.6 ns
   Top flip-flop mean, ``core_clk`` and ``cfg_clk``  2.939, 2.998 ns
   ================================================  ===============  ========

The top's flip-flop means are from the top's final clock report of the
same build. The routed ``cfg_clk`` registers lie 0.059 ns behind the
``core_clk`` registers, against 0.001 ns ahead in the top's clock report
after the tree, which uses placement parasitics.

In shift mode the estimate at placement put the partitions' ``core_clk``
and ``smp_clk`` pins at 1.974 ns and 1.985 ns. The routed shift arrivals
were not measured apart from the flat shift timing, whose worst hold slack
is 0.153 ns at the slow corner and 0.011 ns at the fast one.
