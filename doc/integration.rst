.. ===========================================================================
.. integration.rst : notes for the chip team that places the block
.. ===========================================================================

===============================
Rectorite-PCA integration notes
===============================

1. Block
========

``pca_top`` is delivered as one hard block on IHP SG13G2, with its four
channel partitions (``pca_channel``) and eight accumulator SRAMs inside, and
the four corner-turn SRAMs of each partition inside the partition. It sits
between the capture block on its west edge, the reporting block on its east
edge and the control fabric on its north edge. Clocks, resets and test
controls enter on the south edge. The function of every port and register is
given in the Rectorite-PCA interface document.

Every figure in these notes describes release 1.2 and is from run R19, made
by ``make signoff`` from a clean clone of commit ``42ef9e9`` (flow of
``ea27d0f``), unless another run is named. Run R19 repeats run R18 with the
same flow on 8 threads and recorded the same sign-off figures. In run R19
both levels gave SIGNOFF PASS in the modes ``func`` and ``shift`` at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners.

The outline is given below.

.. table:: Outline, run R19

   =============================  ===============================
   Figure                         Value
   =============================  ===============================
   Die                            2327.04 x 3534.30 um, 8.224 mm2
   Core                           2276.64 x 3511.62 um
   Margin, west                   10.08 um
   Margin, south and north        11.34 um
   Margin, east                   40.32 um
   Partition die                  1739.04 x 869.40 um
   =============================  ===============================

2. Clocks
=========

2.1 Sources
-----------

The block has four clock pins. ``core_clk`` (130 MHz) comes from the chip
clock pad. ``cfg_clk`` (65 MHz) is ``core_clk`` divided by 2 in the chip
clock block. ``smp_clk`` (100 MHz) comes from the capture block with the
sample data and is asynchronous to the others. ``scan_clk`` (25 MHz) comes
from the tester and is used in scan shift only. ``core_clk``, ``cfg_clk``
and ``smp_clk`` each pass a multiplexer in the top that selects
``scan_clk`` while ``scan_mode`` is high. ``cfg_clk`` must run whenever ``core_clk`` runs, because the core
reset reaches the AXI slave through ``cfg_clk`` registers.

2.2 Latency
-----------

The port budgets of ``core_clk`` and ``cfg_clk`` count from the mean
arrival of each clock at the block's own registers, not from the clock pin.
The registers of the neighbouring blocks that talk to these ports (the
reporting block and the control fabric) must therefore be clocked with the
same insertion delay, measured from this block's clock pin, so that a budget
means the same on both sides. The mean arrivals are listed below, with the
largest difference between a port register of the block and that mean.

.. table:: Mean register arrival from the clock pin, run R19

   ==========================  =========  =========  =========  ==================
   Clock                       Slow       Typical    Fast       Port registers
   ==========================  =========  =========  =========  ==================
   ``core_clk``, ``func``      3.12 ns    1.99 ns    1.34 ns    within 0.080 ns
   ``cfg_clk``, ``func``       3.12 ns    1.96 ns    1.32 ns    within 0.005 ns
   ``scan_clk``, ``shift``     3.38 ns    2.13 ns    1.43 ns    within 0.088 ns
   ==========================  =========  =========  =========  ==================

``core_clk`` reaches every register of the block within 3.35 ns of its pin at
the slow corner, with a skew of 0.31 ns outside the scheduled SRAM offsets
(flat timing of run R19).

2.3 Phase of ``cfg_clk``
------------------------

``cfg_clk`` must arrive at its pin with a 50% duty cycle and with its rising
edges at the same time as every second rising edge of ``core_clk`` at the
``core_clk`` pin. The constraints make it a clock generated from the
``core_clk`` pin by division by 2, with no latency of its own, and time
every path between the two domains as a synchronous path. A phase error
between the two pins adds directly to those paths.

The chip's clock tree aligns the two pins only to a tolerance, so the
constraints carry an inter-clock uncertainty of 0.15 ns in both directions
on every path between the two clocks, for setup and for hold. This is the
spread that the specification allows between the partitions' clock pins.
Because an inter-clock uncertainty replaces the clocks' own on those paths,
it is written as their sum (0.40 ns for setup, 0.20 ns for hold). The
block then tolerates the phase error below, where a late ``cfg_clk`` edge
reaches its pin after the ``core_clk`` edge. A late edge takes from the
setup of the paths from ``cfg_clk`` to ``core_clk`` and from the hold of
the paths back, and an early edge the opposite, so each tolerance is 0.15 ns
plus the smaller of those two slacks.

.. table:: Worst slack between ``cfg_clk`` and ``core_clk``, and phase tolerance

   ==================================  =========  =========  =========
   Figure                              Slow       Typical    Fast
   ==================================  =========  =========  =========
   ``cfg_clk`` to ``core_clk`` setup   3.867 ns   5.172 ns   5.873 ns
   ``cfg_clk`` to ``core_clk`` hold    0.943 ns   0.484 ns   0.237 ns
   ``core_clk`` to ``cfg_clk`` setup   1.607 ns   3.766 ns   4.928 ns
   ``core_clk`` to ``cfg_clk`` hold    0.817 ns   0.425 ns   0.208 ns
   Tolerance, ``cfg_clk`` late         0.967 ns   0.575 ns   0.358 ns
   Tolerance, ``cfg_clk`` early        1.093 ns   0.634 ns   0.387 ns
   ==================================  =========  =========  =========

The fast corner binds in both directions. The chip clock block must hold
the ``cfg_clk`` pin within 0.15 ns of the ``core_clk`` pin, the spread
that the constraints allow for. Beyond that the block still meets timing,
without margin, up to 0.358 ns late and 0.387 ns early. The hold of the ``cfg_clk`` registers that take the
status of the core (``core_clk`` to ``cfg_clk``) and of the ``core_clk``
registers that take the configuration (``cfg_clk`` to ``core_clk``) sets
the fast figures.

2.4 ``smp_clk``
---------------

``smp_clk`` enters on the west edge at mid-height, beside the sample pins.
No ``smp_clk`` register lies in the top itself. The top carries ``smp_clk``
from this pin through a balanced trunk to the ``smp_clk`` pin of each
partition, and each channel's sample budgets (input delay 0.8 ns to 4.0 ns)
count from the ``smp_clk`` edge at that channel's partition pin
(``u_channelC/smp_clk``). The partition's own constraints count from the
mean arrival at its registers, which lies behind the pin, so the reference
at the pin is the stricter one for hold. The delay T of the trunk from the
block's ``smp_clk`` pin to the partition pins is listed below, early and
late, as the timing of the top uses them.

.. table:: ``smp_clk`` trunk delay T, block pin to partition pins

   ==========  ===================  ===================
   Corner      T early              T late
   ==========  ===================  ===================
   Slow        0.720 to 0.722 ns    0.818 to 0.821 ns
   Typical     0.460 to 0.463 ns    0.524 to 0.527 ns
   Fast        0.314 to 0.317 ns    0.360 to 0.363 ns
   ==========  ===================  ===================

Channels 0 and 1 have the longer trunk and channels 2 and 3 the shorter,
by at most 3 ps. Against the block's ``smp_clk`` pin the sample window is
therefore [0.8 + T, 4.0 + T] ns: the hold side counts from the early edge
and the setup side from the late one. The capture block must launch the
samples so that they change at the block's pins no earlier than the start
and settle no later than the end of the window below, measured from the
``smp_clk`` edge at the block's pin, for every channel. The chip team
balances the capture block's clock to it.

.. table:: Sample window against the block's ``smp_clk`` pin, all channels

   ==========  ===========  ===========
   Corner      Start        End
   ==========  ===========  ===========
   Slow        1.522 ns     4.818 ns
   Typical     1.263 ns     4.524 ns
   Fast        1.117 ns     4.360 ns
   ==========  ===========  ===========

Inside each partition the ``smp_clk`` tree reaches 320 registers, two spare flip-flops included. Their
insertion delay from the block's ``smp_clk`` pin, trunk included, is listed
below from flat timing of both levels. The partition's ``smp_clk`` tree is
not delayed to match its ``core_clk`` tree. Only the sample FIFO of each
partition crosses between ``smp_clk`` and ``core_clk``.

.. table:: ``smp_clk`` insertion delay to the partitions' registers

   ==========  ==================  ==================  ==================
   Corner      Earliest            Mean                Latest
   ==========  ==================  ==================  ==================
   Slow        1.411 to 1.413 ns   1.526 to 1.529 ns   1.645 to 1.648 ns
   Typical     0.904 to 0.907 ns   0.978 to 0.981 ns   1.052 to 1.055 ns
   Fast        0.615 to 0.618 ns   0.667 to 0.670 ns   0.719 to 0.722 ns
   ==========  ==================  ==================  ==================

The figures of sections 2.3 and 2.4 come from ``make measure`` on the
routed levels of release 1.2 (run R19, 8 threads), with the flow's own extraction at
every corner and each partition timed by its Liberty view, as sign-off
times the top. ``make measure`` fails when it cannot measure one of them.

3. Resets
=========

Each clock domain has its own active-low reset pin. A reset may be asserted
and released at any time, without regard to any clock, and must be held low
for at least 16 cycles of its own clock with ``core_clk`` and ``cfg_clk``
running. The order of release is free. The reset pins need no timing from
the chip beyond that pulse width, because each is synchronized inside the
block. The table below gives how each pin acts and is released.

.. table:: Reset pins

   ==============  =========================================  ==================================
   Pin             Assertion                                  Release
   ==============  =========================================  ==================================
   ``core_rst_n``  within 12 ``core_clk`` edges after the     12 ``core_clk`` edges after the
                   pin falls, on the same edge in the top     pin rises, on the same edge
                   and in every partition. The AXI ready      everywhere
                   outputs fall before it acts.
   ``cfg_rst_n``   at once                                    2 ``cfg_clk`` edges. The AXI
                                                              ready outputs rise at the fifth
                                                              or sixth ``cfg_clk`` edge.
   ``smp_rst_n``   at once at the capture registers           2 ``smp_clk`` edges
   ==============  =========================================  ==================================

Asserted alone, the core reset stops all processing and holds ``res_valid`` and the AXI ready outputs
low, and keeps the register contents on ``cfg_clk``. The configuration
reset returns the registers to their reset values and disables every channel
from its next window, while processing in the core domain goes on. The
sample reset discards the window in progress and keeps complete windows,
references and results. The interface document, section 2.2, gives the full
effect of each and the first transfers accepted after release.

``core_rst_n`` and ``smp_rst_n`` low together are a block reset, as at
power-up. It resets the core at once, without a clock edge, and clears the
AXI ready outputs at the same time. At power-up all three reset pins are
held low together while every functional clock gives at least 16 cycles,
and may then be released in any order.

4. Power
========

4.1 Supply pins
---------------

The block has one supply pair, VDD and VSS at 1.2 V. The supply pins are the
block's TopMetal2 straps, which run across the whole width from the west
edge to the east edge. The table below gives their positions, measured from
the lower left corner of the block.

.. table:: Supply pins, run R19

   =====  =========  ======  ======  ==========  ============================
   Net    Layer      Count   Width   Pitch       Centre of the first and last
   =====  =========  ======  ======  ==========  ============================
   VSS    TopMetal2  47      4.0 um  75.6 um     y = 31.34 and 3508.94 um
   VDD    TopMetal2  46      4.0 um  75.6 um     y = 69.14 and 3471.14 um
   =====  =========  ======  ======  ==========  ============================

VSS and VDD straps alternate every 37.8 um, with a VSS strap nearest the
south and the north edge. The chip's grid must join every strap at both of
its ends on the west and east edges, which gives 94 feed points for VSS and
92 for VDD. That is the feed with which the block's static drop was
judged, and a feed at fewer points has not been analysed. The pins also
carry the ends of four TopMetal1 stripes per net on the north and south
edges (VDD at x = 19.36, 1909.16, 2080.96 and 2252.76 um, VSS 5.2 um west
of each, 2.2 um wide). These are not feed points, and the chip does not
need to connect them.

4.2 Grid inside the block
-------------------------

The grid that the chip's straps feed is built as listed below.

.. table:: Supply grid, run R19

   ==========  ==========  ============================================================
   Level       Layer       Shapes
   ==========  ==========  ============================================================
   Top         TopMetal2   horizontal straps, 4.0 um at 75.6 um per net, the supply pins
   Top         TopMetal1   vertical VDD and VSS pairs of 2.2 um stripes 3.0 um apart,
                           one pair in the sample band and three pairs 171.80 um
                           apart over the accumulator SRAMs, the middle pair
                           over their centre line, and a shorter VDD stripe
                           (x = 1815.48 um) and VSS stripe (x = 1822.04 um)
                           in the logic column beside the SRAMs
   Top         Metal5      2.0 um stripes at 15.12 um over each SRAM's supply pins
   Top         Metal1      0.44 um rails along every row
   Partition   TopMetal1   the partition's supply pins, joined by the top's straps
   Partition   Metal5      2.0 um stripes at 15.12 um over each SRAM's supply pins
   Partition   Metal1      rails along every row
   ==========  ==========  ============================================================

4.3 Current
-----------

Power was computed at the typical corner with the activity of the
testbench's workload, in which all four channels are fed at the rated pulse
interval for 368.8 us. The currents per rail follow from it at 1.20 V and are listed
below. They are estimates for other workloads.

.. table:: Power and current from the workload, run R19

   ====================================  ==========  ===================
   Part                                  Power       Current per rail
   ====================================  ==========  ===================
   Block                                 64.41 mW    53.7 mA
   Four partitions, 12.70 mW each        50.78 mW    42.3 mA
   Top logic, clock trees and 8 SRAMs    13.63 mW    11.4 mA
   ====================================  ==========  ===================

VDD carries the current in and VSS carries it out. Spread over the 92 feed
points of VDD and the 94 of VSS this is 0.58 and 0.57 mA per strap end on
average. The largest current in one segment of the top's grid is 1.15 mA
on both VDD and VSS.

4.4 IR drop
-----------

The specification allows a static drop of 3% of the supply per rail and
shares it out as 1.5% for the top's grid and 1.5% for the partition's own
grid, the limits that sign-off applied at each level. Both were judged with
ideal supplies at the strap ends, so the drop of the chip's grid up to those
ends is not in these figures. The figures are listed below.

.. table:: Static IR drop, run R19

   ======================================================  =========  =========
   Figure                                                  VDD        VSS
   ======================================================  =========  =========
   Top's grid, worst cell                                  0.216%     0.232%
   Partition's own grid, worst cell                        0.065%     0.059%
   Top at a partition pin plus the partition's own, worst  0.134%     0.121%
   Left to the chip's grid within 3%                       2.78%      2.77%
   ======================================================  =========  =========

The worst drop of both rails lies in the top. On VSS it is at a buffer of
the ``core_clk`` trunk, and on VDD at a fanout buffer in the logic column
beside the accumulator SRAMs. The share left to the chip is 3% less the
block's worst figure for that rail, and rests on the workload above.

5. Placement
============

5.1 Orientation and neighbours
------------------------------

The block is placed as built (orientation R0), with the capture block
abutting its west edge, the reporting block its east edge and the control
fabric on its north side. The partitions stand in one column along the west
edge, channel 0 at the north, so that every sample pin lies opposite its
partition. The eight accumulator SRAMs and the top's logic fill the east
strip.

5.2 Pins
--------

Every signal pin is a rectangle of 0.20 x 0.72 um that reaches 0.72 um into
the block from its edge, on a pitch of at least 0.84 um. ``smp_rst_n`` lies
among the sample pins of channel 0, between ``ch0_smp_data[9]`` and
``ch0_smp_start``. The pins lie on the edges listed below, with the centre
of the first and last pin of each group.

.. table:: Pin sides, run R19

   ======  =======  ==================================  ==============================
   Edge    Layer    Pins                                Position
   ======  =======  ==================================  ==============================
   West    Metal3   ``ch0_smp_*``                       y = 3336.90 to 3365.46 um
   West    Metal3   ``ch1_smp_*``                       y = 2456.16 to 2484.72 um
   West    Metal3   ``ch2_smp_*``                       y = 1575.42 to 1603.98 um
   West    Metal3   ``ch3_smp_*``                       y = 694.68 to 723.24 um
   West    Metal3   ``smp_clk``                         y = 1767.36 um
   West    Metal3   ``smp_rst_n``                       y = 3363.78 um
   East    Metal3   ``res_data``, ``res_valid``,        y = 1870.26 to 2057.58 um
                    ``res_ready``
   North   Metal2   ``axi_*``, ``cfg_rst_n``            x = 1780.32 to 2324.64 um
   South   Metal2   ``core_clk``                        x = 1772.16 um
   South   Metal2   ``cfg_clk``                         x = 1776.96 um
   South   Metal2   ``scan_clk``                        x = 1826.40 um
   South   Metal2   ``core_rst_n``                      x = 1827.36 um
   South   Metal2   ``scan_mode``, ``scan_en``,         x = 1780.32 to 2315.04 um
                    ``scan_in``, ``scan_out``
   ======  =======  ==================================  ==============================

Each sample pin stands at the height of the partition pin that it feeds, so
the capture block's wires can run straight across the west edge. Every
signal pin is buffered inside the block, with an ``sg13g2_buf_8`` on each
clock pin and a buffer or hold delay cell sized by timing repair on the
others, and every input carries an
``sg13g2_antennanp`` diode beside the first cell that it drives, so the
chip's wire into an input does not reach a gate of the block without a
diode.

5.3 Keep-outs and routing layers
--------------------------------

The block uses every metal layer of the kit over its whole area. Its signal
wires run on Metal2 to Metal5 in the top and on Metal1 to Metal5 in the
partitions, and its supply grid takes TopMetal1 and TopMetal2. No chip cell
may be placed and no chip wire may be routed inside the outline. The rows
of the block keep the margins of section 1 from its edges, so a
neighbouring block can abut the outline. A chip wire that passes along an
edge on Metal2 or Metal3 must keep the kit's spacing to the pins there.

6. Test
=======

6.1 Scan mode
-------------

The block has full scan with 30 chains. For scan shift ``scan_mode`` and
``scan_en`` are held high. ``scan_mode`` selects ``scan_clk`` at every clock
multiplexer, bypasses every reset synchronizer so that the reset pins drive
the registers directly, and holds every SRAM disabled. ``scan_en`` selects
the scan input of every scan flip-flop and opens the clock gates in front of
them. The reset
pins must therefore be held high during shift. In functional operation
``scan_mode`` and ``scan_en`` are held low.

In shift mode every port is timed on ``scan_clk`` with 8.0 ns for the
tester's input and output delay, counted from the mean ``scan_clk``
arrival of section 2.2. In ``func`` each chain's ``scan_in`` and
``scan_out`` pins are timed on the clock of their chain at half its period.
The ``smp_clk`` chain of channel C counts, like its samples, from the
``smp_clk`` edge at that channel's partition pin (section 2.4).

6.2 Chains
----------

The chains are stitched by location in the layout and have the lengths
listed below.

.. table:: Scan chains, run R19

   ===========  ===================  ============  =========  ====================
   Chains       Level                Clock         Length     Scan pins
   ===========  ===================  ============  =========  ====================
   6c to 6c+4   channel c (0 to 3)   ``core_clk``  405, 406   ``scan_in[6c+4:6c]``
   6c+5         channel c (0 to 3)   ``smp_clk``   320        ``scan_in[6c+5]``
   24 to 28     top                  ``core_clk``  588        ``scan_in[28:24]``
   29           top                  ``cfg_clk``   133        ``scan_in[29]``
   ===========  ===================  ============  =========  ====================

``scan_out`` has the same bit numbers as ``scan_in``. In each channel chains
6c, 6c+1 and 6c+3 hold 405 flip-flops and chains 6c+2 and 6c+4 hold 406.
The chains hold 12,461 flip-flops in all, the 180 spare flip-flops
included, and a full load takes 588 ``scan_clk`` cycles (23.5 us).
The latch arrays of the partitions and of the FFT and the SRAMs are not in
any chain.

6.3 SRAM test pins
------------------

The SRAMs' built-in self-test port is not used. Every SRAM is wrapped by
``pca_sram_512x32``, which ties the test and delay pins as listed below.

.. table:: SRAM pin ties

   ==================================================  =============
   Pin                                                 Tied to
   ==================================================  =============
   ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,      0
   ``A_BIST_WEN``, ``A_BIST_REN``
   ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``      all 0
   ``A_DLY``                                           1
   ``A_BM``                                            all 1
   ==================================================  =============

None of these pins reaches a port of the block.

7. Views
========

``make handoff HANDOFF_RUN=R19`` builds the views of release 1.2 below from
the databases of run R19, one folder per level under ``build/handoff``,
11 files and a manifest for each level and 398 MB in all. Their headers
name run R19 and commit ``b0d4a61``, which adds only a CI check, run
records and documents to ``42ef9e9``. The target
first checks that each level's sign-off report says PASS and that every
file that sign-off read still has its recorded sha256, so a view can come
only from the signed-off layout. Every text file opens with a comment that names the
run, the commit, the source database and the sign-off verdict, and
``manifest.tsv`` gives the sha256 and source of every file, the GDS
included.

.. table:: Hand-off views, each level

   ==========================  =====================  =======================================
   File                        Corners or modes       Made from
   ==========================  =====================  =======================================
   ``LEVEL.gds``                                      routed layout, the partitions and the
                                                      kit's SRAMs merged into the top
   ``LEVEL.lef``                                      abstract of the routed database,
                                                      each signal pin's port holding the
                                                      pin's own wire on its layer
   ``LEVEL_CORNER.lib``        slow, typ, fast;       timing model of the routed block, one
                               mode ``func``          corner loaded per session
   ``LEVEL.v``                                        netlist exported by sign-off from the
                                                      signed-off DEF, antenna diodes included
   ``LEVEL_CORNER.spef``       slow, typ, fast        sign-off's extraction
   ``LEVEL.func.sdc``,         ``func``, ``shift``    the block's constraints, with each port
   ``LEVEL.shift.sdc``                                budget resolved to a register on the
                                                      routed tree, so that no sign-off helper
                                                      is needed to read them
   ==========================  =====================  =======================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM's -55 C Liberty). The timing models are
abstract models of the routed block in mode ``func``, so figures taken from
them are estimates, and they carry no shift-mode arcs. ``cfg_clk`` is a
pin of its own in the models, so the chip's constraints must define it as
``core_clk`` divided by 2, as section 2.3 describes.

Each channel's sample pins (``chC_smp_*``) carry, against ``smp_clk``, the
sample window of section 2.4 for that channel and corner, and not the arcs
of the abstract model. The hold tables hold 0.8 ns plus T early, and the
setup tables the 10 ns period less 4.0 ns plus T late, at every slew, with
T timed in the view's own session (0.747 to 0.752 ns early and 0.849 to
0.854 ns late at the slow corner in run R19). The abstract model alone asked for less
(in run R14 at the slow corner, a hold of 1.07 to 1.10 ns and a setup of
-0.70 to -0.74 ns against a window of about [1.5, 4.8] ns), which sign-off
never judged. The view reads sign-off's parasitics, so its T may differ
from the figure of section 2.4, which rests on the flow's extraction. With
the flow's extraction the view gave the same T to the picosecond (run R14). The
``smp_clk`` pin's clock tree path is that of the model. In the view of run
R14 it was 1.56 to 1.69 ns at the slow corner at the smallest slew, between
the mean and the latest register arrival, and it was not read again in run
R19.

The partition's models are the ones that the top's sign-off read in run
R19, and were written with the flow's nominal extraction at every corner.
The top's own LEF and Liberty are new: they read sign-off's SPEF of each
corner, and no sign-off run judged them. ``make handoff`` reads every view
back, compares each abstract's size with its die, and checks that
clock-to-output falls from slow to typical to fast on three or four
outputs of each level (``res_valid`` 4.26 to 6.14 ns slow, 1.78 to 2.63 ns
fast at the top in run R19, an estimate). The models were not compared with flat
timing of the routed block.

8. Estimates and items not checked
==================================

The items below rest on a model or were not checked in run R19.

- The static IR drop rests on ideal supplies at the 92 strap ends of VDD
  and the 94 of VSS. Dynamic drop and electromigration were not judged.
- Power and the currents of section 4.3 are at the typical corner with the
  testbench's workload. The activity comes from a simulation without cell
  delays, so glitch power is left out. The SRAMs' access energy is added
  from the workload's access rates (0.1636 mW per top SRAM, 0.0975 mW per
  partition SRAM), because the power analysis counts only a fraction of it.
  Every partition counts in the top with the 12.70 mW of its own run.
- The slow and fast parasitics are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88, because the kit's extraction rules
  are nominal only.
- The top's own LEF and Liberty views are abstract models and were not
  judged by sign-off.
- DRC at the top treats the partitions and the SRAMs as black boxes. The
  partitions passed DRC and LVS in their own sign-off of run R19, and the
  SRAMs are the kit's. Metal density was not checked at either level, and
  the flow inserts no metal fill.
- The phase tolerance, the ``smp_clk`` trunk delay, the sample window and
  the ``smp_clk`` insertion delay of sections 2.3 and 2.4 rest on the
  flow's nominal extraction at every corner, not on sign-off's scaled
  parasitics.
- Scan is timed in shift mode only. No test patterns have been generated.
  A shift simulation through every chain (``make scan-shift-pca_channel``
  and ``scan-shift-pca_top``) passed 6 of 6 and 30 of 30 chains on the
  final netlists of run R19, run apart from ``make signoff``.
