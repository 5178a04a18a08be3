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
   =========================================  ===============

2. Scheduled offsets
====================

Each offset is counted from the mean arrival of the flip-flops of its own
level, which is the reference of the port budgets. The table gives the
plan and the reason of each.

.. table:: Offsets

   ======  ===============================  ======  =================================
   Name    Sinks                            Plan    Reason
   ======  ===============================  ======  =================================
   CT      Corner-turn SRAM clock pins,     0.7 ns  The read data has about 0.5 ns
           four in each partition                   left to its capture register
                                                    after the SRAM's clock-to-output
                                                    time.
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

The values below are read from the routed databases with nominal
extraction and propagated clocks (``build/pca_channel/final_clocks.rpt``,
``build/pca_top/final_clocks.rpt`` and the top's measurement). The top is
run R4. The partition is the routed database of commit ``295617b`` that
run R4 reads.

.. table:: CT offsets, each partition

   ======  ==========  ==========  ==========
   Bank    Slow        Error       Fast
   ======  ==========  ==========  ==========
   0       0.674 ns    -0.026 ns   0.288 ns
   1       0.728 ns    +0.028 ns   0.317 ns
   2       0.674 ns    -0.026 ns   0.288 ns
   3       0.704 ns    +0.004 ns   0.306 ns
   ======  ==========  ==========  ==========

The eight ACC pins of the top, from the same run, are listed below.

.. table:: ACC offsets, top

   ======  ==========  ==========  ==========
   Bank    Slow        Error       Fast
   ======  ==========  ==========  ==========
   0       0.726 ns    +0.026 ns   0.287 ns
   1       0.700 ns    +0.000 ns   0.274 ns
   2       0.663 ns    -0.037 ns   0.275 ns
   3       0.664 ns    -0.036 ns   0.276 ns
   4       0.650 ns    -0.050 ns   0.263 ns
   5       0.648 ns    -0.052 ns   0.263 ns
   6       0.702 ns    +0.002 ns   0.291 ns
   7       0.690 ns    -0.010 ns   0.288 ns
   ======  ==========  ==========  ==========

The plan holds at the slow corner only. The same cells give about 0.3 ns
at the fast corner, where the registers' own tree is faster too.

3. Method
=========

3.1 Partition trunks
--------------------

``core_clk`` enters at its south pin, passes a port buffer and rises in the
channel between the partition column and the east strip, through repeaters
at most 480 um apart, to its mux at mid-height. A root buffer beside the
mux drives the top's own tree and the trunk to the partitions. The four
partition ``core_clk`` pins sit at the same place on each partition, on the
column's east edge, so the H-tree folds into the channel. A centre buffer
drives two branch buffers, and each branch buffer drives two pins.

The branch points are placed by Elmore-delay zero-skew merging. Two
subtrees with delays t1 and t2 and loads C1 and C2 are joined by a wire of
length L, with resistance a and capacitance b per unit length. The tapping
point lies at the fraction x of L from subtree 1, where

.. code-block:: text

   x = ((t2 - t1) + a L (C2 + b L / 2)) / (a L (b L + C1 + C2))

Pins are joined first in neighbouring pairs, with t = 0 and C the pin
capacitance of the partition's Liberty view. The pairs are then joined
with the branch buffer's input capacitance as load. The wire values are the
clock wire RC of the platform, 2.486 ohm and 0.145 fF per um. The merges of
run R4 give the points below.

.. table:: core_clk merge points (x = 1,830.9 um)

   ===========================  ===========  ==========  ========  ============
   Merge                        Load         Wire        Fraction  Point (y)
   ===========================  ===========  ==========  ========  ============
   Channels 3 and 2             49.5 fF      972.2 um    0.5000    941.43 um
   Channels 1 and 0             49.5 fF      972.2 um    0.5000    2,808.75 um
   The two pairs                17.3 fF      1,867.3 um  0.5000    1,875.09 um
   ===========================  ===========  ==========  ========  ============

The four pins carry the same load, so every merge falls at the middle of
its wire, and the formula places any difference in load or in a
partition's pin position without a change of script.

``smp_clk`` enters at mid-height on the west edge. Its mux and root buffer
sit at the west end of the middle channel, and the same merging places its
tree in the west margin, with the buffers at the west ends of the channels
(pin load 4.4 fF, wire 940.9 um, points at 941.43 um and 2,808.75 um, and
1,875.09 um for the centre).

3.2 Top registers
-----------------

The top's registers of ``core_clk`` and of ``cfg_clk`` (``core_clk`` divided
by 2 outside the block and edge-aligned) are one group. Their trees are
built by the tree builder from the two root buffers, with the partition
pins and the ACC pins taken off the clock nets. The mean register arrival
behind the partition pin is read from the partition's clock report
(1.526 ns). The goal of the top's mean is the mean arrival at the partition
pins plus that figure. A chain of delay cells at the root of the top's
tree, and another at the root of the ``cfg_clk`` tree, brings each mean to
the goal within 0.05 ns. Where the top's tree is the later one, the chain
goes in front of the partition trunk instead.

3.3 ACC offset
--------------

The ACC pins are gated by the accumulator's clock gate and stay behind it.
The gate is fed from the root buffer over its own repeaters, which makes it
about 1 ns earlier than the tree builder had placed it, and a delay chain at
its output brings its 661 registers back to their arrival. A strong tap
buffer on the gate output feeds one head buffer for each SRAM, which drives
the long wire to a delay cell beside the SRAM pin. The delay cell is chosen
by trial, and small trim cells are added in front of it where no choice
meets the target within 0.05 ns. The SRAM pins are aimed 0.10 ns earlier
than the plan, because routing made these paths 0.10 ns slower against
the registers than the placement estimate did.

3.4 Scan shift
--------------

In shift mode ``scan_clk`` drives both trees through the muxes. It rises
in the same channel to the ``core_clk`` and ``cfg_clk`` muxes and runs on
west along the middle channel to the ``smp_clk`` mux. Inside the partition
``smp_clk`` is balanced to the mean of ``core_clk``, so the partition's two
clock pins must arrive together. In run R4 the ``core_clk`` side came
0.33 ns early, and a chain on the scan inputs of the ``core_clk`` and
``cfg_clk`` muxes delays it, which leaves the functional clocks alone.
Where the ``smp_clk`` side is the earlier one, its chain sits at the root
of its tree.

4. Achieved balance
===================

The figures below are from run R4, routed, with nominal extraction.
Insertion and skew are measured flat, with every partition copy read as
its routed netlist and parasitics.

.. table:: Clock figures

   ================================================  ===============  ========
   Figure                                            Value            Limit
   ================================================  ===============  ========
   Partition ``core_clk`` pin spread                 0.007 ns         0.15 ns
   ``core_clk`` insertion, port to any register      3.107 ns         5.1 ns
   ``core_clk`` skew, all registers, flat            0.236 ns         0.6 ns
   ``core_clk`` skew, top registers                  0.212 ns         0.6 ns
   ``cfg_clk`` skew, top registers                   0.046 ns         0.6 ns
   ``smp_clk`` skew, flat                            0.035 ns         0.6 ns
   Top register mean, ``core_clk`` and ``cfg_clk``   2.777, 2.803 ns
   ================================================  ===============  ========

In shift mode the hook's estimate placed the partitions' ``core_clk`` and
``smp_clk`` pins at 1.962 ns and 1.976 ns. The routed shift arrivals were
not measured apart from the flat shift timing, whose worst hold slack is
0.183 ns at the slow corner and 0.033 ns at the fast one.
