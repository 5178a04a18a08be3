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

These notes describe release 1.6, commit ``aef5576`` with the flow of
``14ff1fa``, and every figure names the run that made it. Run R35 placed,
clocked and routed both levels. Run R36 continued R35's build at
``14ff1fa`` with the release fill, finished both levels, and ran ``make
measure``, ``make measure-nofill``, sign-off and ``make handoff`` on them.
The top's routed database of R36 equals R35's, and only its fill and final
database differ. In run R36 sign-off gave SIGNOFF PASS with the release
bar at both levels, 30 checks in the partition and 31 at the top, metal
density included at the top, in the modes ``func`` and ``shift`` at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners. Every measurement of ``make measure`` and ``make measure-nofill``
passed.

The outline and every signal pin are frozen. They are fixed in the flow's
settings of each level and in the pin plan (section 5.2.1), so a change of
the logic moves neither an edge nor a pin. The outline is given below, as
run R36 has it.

.. table:: Outline, run R36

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

.. table:: Mean register arrival from the clock pin, sign-off of run R36

   ==========================  =========  =========  =========  ==================
   Clock                       Slow       Typical    Fast       Port registers
   ==========================  =========  =========  =========  ==================
   ``core_clk``, ``func``      3.06 ns    1.93 ns    1.29 ns    within 0.091 ns
   ``cfg_clk``, ``func``       3.19 ns    2.02 ns    1.37 ns    within 0.007 ns
   ``scan_clk``, ``shift``     3.45 ns    2.17 ns    1.46 ns    within 0.127 ns
   ==========================  =========  =========  =========  ==================

``core_clk`` reaches every register of the block within 3.558 ns of its
pin at the slow corner, with a skew of 0.323 ns outside the scheduled SRAM
offsets (flat timing of ``make measure`` with fill, run R36).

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

.. table:: Worst slack between ``cfg_clk`` and ``core_clk``, and phase tolerance, run R36

   ==================================  =========  =========  =========
   Figure                              Slow       Typical    Fast
   ==================================  =========  =========  =========
   ``cfg_clk`` to ``core_clk`` setup   3.499 ns   5.040 ns   5.886 ns
   ``cfg_clk`` to ``core_clk`` hold    0.623 ns   0.331 ns   0.178 ns
   ``core_clk`` to ``cfg_clk`` setup   0.650 ns   3.462 ns   4.970 ns
   ``core_clk`` to ``cfg_clk`` hold    0.979 ns   0.482 ns   0.214 ns
   Tolerance, ``cfg_clk`` late         1.129 ns   0.632 ns   0.364 ns
   Tolerance, ``cfg_clk`` early        0.773 ns   0.481 ns   0.328 ns
   ==================================  =========  =========  =========

The fast corner binds in both directions. The chip clock block must hold
the ``cfg_clk`` pin within 0.15 ns of the ``core_clk`` pin, the spread
that the constraints allow for. Beyond that the block still meets timing,
without margin, up to 0.364 ns late and 0.328 ns early. The hold of the
``cfg_clk`` registers that take the status of the core (``core_clk`` to
``cfg_clk``) and of the ``core_clk`` registers that take the configuration
(``cfg_clk`` to ``core_clk``) sets the fast figures.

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

.. table:: ``smp_clk`` trunk delay T, block pin to partition pins, run R36

   ==========  ===================  ===================
   Corner      T early              T late
   ==========  ===================  ===================
   Slow        0.764 to 0.766 ns    0.865 to 0.867 ns
   Typical     0.477 to 0.478 ns    0.542 to 0.543 ns
   Fast        0.317 to 0.318 ns    0.362 to 0.363 ns
   ==========  ===================  ===================

The four trunks agree within 2 ps. Against the block's ``smp_clk`` pin
the sample window is therefore [0.8 + T, 4.0 + T] ns. The hold side counts
from the early edge and the setup side from the late one. The capture
block must launch the samples so that they change at the block's pins no
earlier than the start and settle no later than the end of the window
below, measured from the ``smp_clk`` edge at the block's pin, for every
channel. The window below is the one that holds for all four channels,
from the latest start and the earliest end. The chip team balances the
capture block's clock to it.

.. table:: Sample window against the block's ``smp_clk`` pin, all channels, run R36

   ==========  ===========  ===========
   Corner      Start        End
   ==========  ===========  ===========
   Slow        1.566 ns     4.865 ns
   Typical     1.278 ns     4.542 ns
   Fast        1.118 ns     4.362 ns
   ==========  ===========  ===========

Inside each partition the ``smp_clk`` tree reaches 320 registers, two spare
flip-flops included. Their insertion delay from the block's ``smp_clk`` pin, trunk included, is listed
below from flat timing of both levels. The partition's ``smp_clk`` tree is
not delayed to match its ``core_clk`` tree. Only the sample FIFO of each
partition crosses between ``smp_clk`` and ``core_clk``.

.. table:: ``smp_clk`` insertion delay to the partitions' registers, run R36

   ==========  ==================  ==================  ==================
   Corner      Earliest            Mean                Latest
   ==========  ==================  ==================  ==================
   Slow        1.567 to 1.570 ns   1.676 to 1.679 ns   1.798 to 1.801 ns
   Typical     0.982 to 0.984 ns   1.052 to 1.054 ns   1.132 to 1.135 ns
   Fast        0.652 to 0.653 ns   0.701 to 0.703 ns   0.756 to 0.757 ns
   ==========  ==================  ==================  ==================

The figures of sections 2.3 and 2.4 come from ``make measure`` on the
finished levels of run R36, with the flow's own extraction at each
corner's RC, which counts the metal fill (section 5.5), and each partition
timed by its Liberty view with the fill. ``make measure`` fails when it
cannot measure one of them. Without the fill (``make measure-nofill``, run
R36) T is up to 10 ps shorter at the slow corner, and the window moves by
as much.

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
                   outputs fall at a ``cfg_clk`` edge
                   before it acts.
   ``cfg_rst_n``   at the second ``cfg_clk`` edge after the   2 ``cfg_clk`` edges. The AXI
                   pin falls. The AXI ready and valid         ready outputs rise at the fifth
                   outputs fall at once, with the AXI         or sixth ``cfg_clk`` edge.
                   master's own reset.
   ``smp_rst_n``   at the second ``smp_clk`` edge after the   2 ``smp_clk`` edges
                   pin falls, at the capture registers
   ==============  =========================================  ==================================

An edge that comes within a setup time of the pin's fall may miss it, and
the reset then acts one edge later. No output changes between edges of its
own clock during a reset, except the AXI outputs when ``cfg_rst_n`` falls.

Asserted alone, the core reset stops all processing and holds ``res_valid`` and the AXI ready outputs
low, and keeps the register contents on ``cfg_clk``. The configuration
reset returns the registers to their reset values and disables every channel
from its next window, while processing in the core domain goes on. The
sample reset keeps complete windows, references and results. It loses every
sample from the edge at which the capture registers enter reset, and the
window in progress at that edge, while each sample taken before it is
written whole. The interface document, section 2.2, gives the full effect
of each and the first transfers accepted after release.

``core_rst_n`` and ``smp_rst_n`` low together are a block reset, as at
power-up. Each of them acts as it does alone, so the block enters reset
only with its clocks running. At power-up all three reset pins are held low
together while every functional clock gives at least 16 cycles, and may
then be released in any order.

4. Power
========

4.1 Supply pins
---------------

The block has one supply pair, VDD and VSS at 1.2 V. The supply pins are the
block's TopMetal2 straps, which run across the whole width from the west
edge to the east edge. The table below gives their positions, measured from
the lower left corner of the block.

.. table:: Supply pins, run R36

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

.. table:: Supply grid, run R36

   ==========  ==========  ============================================================
   Level       Layer       Shapes
   ==========  ==========  ============================================================
   Top         TopMetal2   horizontal straps, 4.0 um at 75.6 um per net, the supply pins
   Top         TopMetal1   vertical VDD and VSS pairs of 2.2 um stripes 3.0 um apart,
                           one pair in the sample band and three pairs 171.80 um
                           apart over the accumulator SRAMs, the middle pair
                           over their centre line, a shorter VDD stripe
                           (x = 1815.48 um) and VSS stripe (x = 1822.04 um)
                           in the logic column beside the SRAMs, and the stubs
                           at the north channel mouth (section 4.4)
   Top         Metal5      2.0 um stripes at 15.12 um over each SRAM's supply pins
   Top         Metal1      0.44 um rails along every row
   Partition   TopMetal1   the partition's supply pins, joined by the top's straps
   Partition   Metal5      2.0 um stripes at 15.12 um over each SRAM's supply pins
   Partition   Metal1      rails along every row
   ==========  ==========  ============================================================

4.3 Current
-----------

Power was computed by sign-off at the typical corner with the activity of
the testbench's workload, in which all four channels are fed at the rated
pulse interval for 368.8 us. The currents per rail follow from it at
1.20 V and are listed below. They are estimates for other workloads.

.. table:: Power and current from the workload, sign-off of run R36

   ====================================  ==========  ===================
   Part                                  Power       Current per rail
   ====================================  ==========  ===================
   Block                                 77.97 mW    65.0 mA
   Four partitions, 16.14 mW each        64.57 mW    53.8 mA
   Top logic, clock trees and 8 SRAMs    13.40 mW    11.2 mA
   ====================================  ==========  ===================

VDD carries the current in and VSS carries it out. Spread over the 92 feed
points of VDD and the 94 of VSS this is 0.71 and 0.69 mA per strap end on
average. The largest current in one segment of the top's grid is 1.43 mA
on VDD and 1.42 mA on VSS, in TopMetal2 straps beside the west edge
(sign-off's static IR analysis, run R36).

4.4 IR drop
-----------

The specification allows a static drop of 3% of the supply per rail and
shares it out as 1.5% for the top's grid and 1.5% for the partition's own
grid, the limits that sign-off applied at each level. Both were judged with
ideal supplies at the strap ends, so the drop of the chip's grid up to those
ends is not in these figures. The table below gives sign-off's static drop
analysis of both levels in run R36, and the drop at each partition's supply
pin in the top added to the partition's own worst drop (``flow/ir_budget.py``
on the same sign-off outputs).

.. table:: Static IR drop, run R36

   ======================================================  ==================  ==================
   Figure                                                  VDD                 VSS
   ======================================================  ==================  ==================
   Top's grid, worst cell                                  0.349%, 4.19 mV     0.278%, 3.33 mV
   Partition's own grid, worst cell                        0.062%, 0.748 mV    0.052%, 0.626 mV
   Top at a partition pin plus the partition's own, worst  0.148%, 1.774 mV    0.129%, 1.550 mV
   Left to the chip's grid within 3%                       2.65%               2.72%
   ======================================================  ==================  ==================

The share left to the chip is 3% less the block's worst figure for that
rail, and rests on the workload of section 4.3. The worst drop of both
rails lies in the top, in the 15.12 um gap east of the partitions, at a
channel mouth. VDD reads 4.19 mV on the Metal1 rail that feeds the middle
branch buffer of the ``core_clk`` trunk (``core_clk_trunk_center``) and the
cells beside it at the middle mouth, and sign-off names
``cfg_top_delay_29760`` on that rail. VSS reads 3.33 mV on the rail shared
by the south branch buffer ``core_clk_trunk_center_0`` and the port rise's
repeater ``core_clk_rise_2`` at the south mouth. No supply via may stand in
the gap, so these cells are fed along their rails from the first via
stack of the net to the east, the stripes at x = 1815.48 um (VDD) and
1822.04 um (VSS).

The picture below shows both rails around the three trunk buffers at the
channel mouths, north first, from ``make drop-map DROP_RUN=R36`` on the
routed top with the cell powers of R36's release sign-off, which gives
sign-off's worst figures again (4.192 mV on VDD, 3.334 mV on VSS).

.. image:: images/pca_top_drop_R36.png
   :alt: Static drop around the core_clk trunk buffers at the three channel mouths, run R36

The gap near the mouths is kept free of supply vias, because a via stack
there takes the Metal2 to Metal5 tracks where the channel's wires turn into
the gap. Two rules therefore bind every change of the top's grid:

- No supply via stands in the gap within 50 um of a channel mouth, from 50
  um below the channel to 50 um above it (``make check-mouth-vias`` on the
  globally routed top).
- Global routing of the top ends with zero overflow.

Within these rules the north mouth is fed from TopMetal2. Where the rails
within two rows of a channel have no via stack of their net within the
mouth reach plus one pair width, a 2.2 um TopMetal1 stub runs from the
nearest TopMetal2 strap of the net past those rails, and each of them gets
a via stack. The stubs stand 50 um east of the partition edge, VDD at
x = 1815.58 um and VSS at x = 1820.78 um, so they are outside the gap. The
south and middle mouths are already fed at that distance by the stripes
beside the SRAMs, and get no stub. The stubs hold 42 of the top's 24,577
supply vias. On the globally routed top of run R36 the check found none
of them within the reach.

4.5 Current density of the grid
-------------------------------

Every segment and via of the supply grid is held to the kit's limit on
current density for electromigration, at both levels. The currents come
from sign-off's static IR run of section 4.4, and a script of the project
compares each one with the DC limit for its layer and width. The limits are
those of the SG13G2 Process Specification (Rev. 1.2, section 2.15) for
average current at 105 C, and the script fails when the kit's technology
LEF gives other values. The grid is judged at the slow corner's 125 C. The
kit gives no limit at that temperature, so its limits are derated by
Black's equation at equal lifetime, with an activation energy of 0.9 eV and
a current exponent of 2, which halves them. These two values are typical
textbook values and not the kit's, so the limits at 125 C are estimates.
The limits and the worst ratio of current to limit on each layer are
listed below, with the net that holds the worst segment. Metal2 and Metal3
carry no supply wire.

.. table:: Grid current density, worst ratio to the limit, run R36 (estimate)

   ============  ============================  ===========================  ==========  ==========
   Layer         Limit at 105 C                Limit at 125 C               Partition   Top
   ============  ============================  ===========================  ==========  ==========
   Metal1        0.36 mA to 0.36 um wide,      0.18 mA to 0.36 um wide,     0.222 VDD   0.563 VSS
                 1 mA/um wider                 0.50 mA/um wider
   Via1 to Via4  0.4 mA per cut                0.20 mA per cut              0.034 VDD   0.107 VSS
   Metal4        0.6 mA to 0.30 um wide,       0.30 mA to 0.30 um wide,     0.001 both  0.009 both
                 2 mA/um wider                 1.00 mA/um wider
   Metal5        as Metal4                     as Metal4                    0.001 both  0.013 VDD
   TopVia1       1.4 mA per cut                0.70 mA per cut              0.024 VDD   0.077 VSS
   TopMetal1     15 mA/um                      7.50 mA/um                   0.007 VDD   0.060 VSS
   TopVia2       10 mA per cut                 5.00 mA per cut              not used    0.055 VDD
   TopMetal2     16 mA/um                      8.00 mA/um                   not used    0.045 VDD
   ============  ============================  ===========================  ==========  ==========

The worst segment of the top carries 0.101 mA on VSS in the 0.26 um Metal1
pin of an ``sg13g2_sdfrbpq_1`` near the south mouth, against 0.18 mA
(0.563). In the partition the worst carries 0.040 mA on VDD in the 0.27 um
Metal1 pin of an ``sg13g2_a22oi_1`` (0.222). Every strap and via stays at
or below 0.107 of its limit. The currents rest on the power of the typical
corner with the testbench's workload (section 4.3), so the ratios are
estimates for that workload. ``make measure`` runs the check and fails when
a current file, a layer's limit or a row of the currents cannot be read.
``make probe-grid-em`` narrows the top's most heavily loaded VDD strap on
TopMetal2 to 0.1 um in a copy of the database and shows the check failing
on that strap alone.

4.6 Clock wires and alternating current
---------------------------------------

Clock nets switch every cycle, so their wires carry alternating current.
The kit's documents that can be read here give no limit for alternating
current (RMS or peak), so the clock wires are not held to one. One example
is given for the chip team to judge. A net of the top's ``core_clk`` trunk
in the routed top of run R19 has 0.375 pF. Its average current, C x V x f
at 1.32 V and 130 MHz, is 64.4 uA. Its RMS current, estimated from the
shape of the current pulse at each clock edge, is 0.66 mA. This is above
the 0.6 mA DC limit of a minimum-width wire on Metal2 to Metal5 at 105 C,
which is not a limit for alternating current. These figures are estimates
from run R19 and were not measured on the delivered layout.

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
the block from its edge, on a pitch of at least 0.84 um. ``smp_rst_n``
stands alone on the west edge, between the sample pins of channels 3
and 2. The pins lie on the edges listed below, with the centre of the first
and last pin of each group, as the frozen pin plan holds them and run R36's
abstract has them.

.. table:: Pin sides, run R36

   ======  =======  ==================================  ==============================
   Edge    Layer    Pins                                Position
   ======  =======  ==================================  ==============================
   West    Metal3   ``ch0_smp_*``                       y = 3336.90 to 3365.46 um
   West    Metal3   ``ch1_smp_*``                       y = 2456.16 to 2484.72 um
   West    Metal3   ``ch2_smp_*``                       y = 1575.42 to 1603.98 um
   West    Metal3   ``ch3_smp_*``                       y = 694.68 to 723.24 um
   West    Metal3   ``smp_clk``                         y = 1767.36 um
   West    Metal3   ``smp_rst_n``                       y = 1141.98 um
   East    Metal3   ``res_data``, ``res_valid``,        y = 1869.42 to 2053.38 um
                    ``res_ready``
   North   Metal2   ``axi_*``, ``cfg_rst_n``            x = 1780.32 to 2324.64 um
   South   Metal2   ``core_clk``                        x = 1772.16 um
   South   Metal2   ``cfg_clk``                         x = 1776.96 um
   South   Metal2   ``scan_clk``                        x = 1818.72 um
   South   Metal2   ``core_rst_n``                      x = 1827.36 um
   South   Metal2   ``scan_mode``, ``scan_en``,         x = 1780.32 to 2315.04 um
                    ``scan_in``, ``scan_out``
   ======  =======  ==================================  ==============================

Each sample pin stands at the height of the partition pin that it feeds, so
the capture block's wires can run straight across the west edge. Every
signal pin is buffered inside the block, with an ``sg13g2_buf_8`` on each
clock pin and a buffer or hold delay cell sized by timing repair on the
others, and every input carries an ``sg13g2_antennanp`` diode beside the
first cell that it drives, so the chip's wire into an input does not reach
a gate of the block without a diode.

5.2.1 Pin plan
~~~~~~~~~~~~~~

The pins of both levels come from the pin plan, one file a level
(``flow/pca_top/pins.csv`` and ``flow/pca_channel/pins.csv``), which holds
each signal pin's layer and rectangle in um. The floorplan places every
signal pin from it and fixes it, and stops when the netlist and the plan
name different pins. The placement stops if the pin placement step after
global placement has moved any of them. The plan was generated from the
routed layouts of run R22 (flow commit ``df7b604``) and has not changed
since, so the pins of the delivered layout are the plan's.

A pin moves only for a reason given in a report or a review. The reason is
written in this section, with the pins that moved, in the same change as
the plan. ``make check-pins`` compares the routed layouts of both levels
and the partition's abstract with the plan, and ``make handoff`` compares
every hand-off abstract. A pin differs if it is missing or extra, or if its
layer or rectangle changed. In an abstract, the wire that a pin's port
carries must also reach the pin's rectangle and stay inside the outline.
The table below gives the check on run R36. The hand-off abstracts were
checked by ``make handoff``, and the final DEFs and the partition's
abstracts by the check script of ``make check-pins`` on R36's build.

.. table:: Pin check on run R36

   ===========  ========================================  =====  ======
   Level        Layout                                    Pins   Result
   ===========  ========================================  =====  ======
   pca_channel  final DEF                                 141    PASS
   pca_channel  plan abstract, read by the top's          141    PASS
                placement and routing
   pca_channel  released abstract, read by the top's      141    PASS
                finish and sign-off
   pca_channel  hand-off abstract                         141    PASS
   pca_top      final DEF                                 383    PASS
   pca_top      hand-off abstract                         383    PASS
   ===========  ========================================  =====  ======

Every check reported no pin moved.

5.3 Keep-outs and routing layers
--------------------------------

The block uses every metal layer of the kit over its whole area. Its signal
wires run on Metal2 to Metal5 in the top and on Metal1 to Metal5 in the
partitions, and its supply grid takes TopMetal1 and TopMetal2. No chip cell
may be placed and no chip wire or fill may be drawn inside the outline
(section 5.4). The rows of the block keep the margins of section 1 from its
edges, so a neighbouring block can abut the outline. A chip wire that passes along an
edge on Metal2 or Metal3 must keep the kit's spacing to the pins there.

5.4 Metal fill and density
--------------------------

Both levels carry their own floating metal fill. It stands in each level's
top cell, in the databases from which the views are made and in the
shipped GDS. The partition fills Metal1 to TopMetal1 over its own area. The
top fills its own area on every metal layer, and fills TopMetal2 over the
whole die between its straps, the partitions included, because TopMetal2 is
the top's alone. Fill on Metal1, Metal4 and Metal5 is made of rectangles
from 1 to 5 um and keeps 0.5 um from other metal. Fill on Metal2 and
Metal3 is made of squares from 1 to 5 um and bars of 5 x 1 um, and keeps
0.42 um from other metal. Fill on TopMetal1 and TopMetal2 is made of 10 x
5 and 5 x 5 um rectangles and keeps 3 um. Fill stays 2 um inside the
die's edge. It is kept out of the regions below:

- every SRAM with a 2 um halo
- 10 um around every signal pin at the edges
- Metal1 and Metal2 of each spare group and 2 um around it, so that a
  metal-only change can reach the spare cells
- at the top, each partition and 2 um around it on the partition's own
  layers, Metal1 to TopMetal1
- for the Activ fill, every cell's outline and 1.1 um around it

The Activ fill is made of 3.4 um squares on a 5 um pitch, and stands in the
GDS alone. The block meets the kit's density rules with its own fill and
needs nothing from the chip to meet them. The chip's own fill must stay out
of the block's outline on every layer.

Sign-off of the top ran the kit's density rules on the merged GDS, the
partitions and SRAMs included, and every rule passed. The table below gives
each layer's density over the whole die from the project's own density
script on the same GDS, which agrees with the kit's density deck to the
hundredth of a point on Metal2 and Metal3, with the rule's minimum and
maximum for the whole die. Beside it stand the lowest and highest coverage
of the 40 windows of 800 x 800 um, stepped by 400 um over the die. For
such windows the kit's rules require 25% to 65% on Activ and 25% to 75% on
Metal1 to Metal5, and give no window rule for the other layers. No window
failed.

.. table:: Density of the top, run R36

   ==========  ========  ========  ========  ==============  ==============
   Layer       Density   Minimum   Maximum   Lowest window   Highest window
   ==========  ========  ========  ========  ==============  ==============
   Activ       38.06%    35%       55%       34.16%          41.24%
   GatPoly     20.64%    15%       none      18.80%          23.35%
   Metal1      41.02%    35%       60%       39.76%          42.51%
   Metal2      35.70%    35%       60%       31.91%          39.47%
   Metal3      37.78%    35%       60%       34.24%          42.02%
   Metal4      41.68%    35%       60%       36.27%          44.76%
   Metal5      38.44%    35%       60%       32.92%          48.16%
   TopMetal1   33.60%    25%       70%       18.62%          43.31%
   TopMetal2   38.31%    25%       70%       25.84%          41.27%
   ==========  ========  ========  ========  ==============  ==============

The partition's sign-off leaves the density rules out, because the
partition alone has no TopMetal2 and cannot meet that layer's minimum. The
partition is not delivered alone, and the top's figures above include its
four copies. On its own, by the project's script on its GDS of run R36,
the partition stands under the whole-die minimum on Metal2 as well
(33.92%); the kit's density deck was not run on it. Its figures are listed
below, with the coverage of its 8 windows.

.. table:: Density of the partition alone, run R36

   ==========  ========  ========  ========  ==============  ==============
   Layer       Density   Minimum   Maximum   Lowest window   Highest window
   ==========  ========  ========  ========  ==============  ==============
   Activ       39.35%    35%       55%       37.67%          42.17%
   GatPoly     20.46%    15%       none      19.38%          21.40%
   Metal1      40.75%    35%       60%       40.42%          41.36%
   Metal2      33.92%    35%       60%       31.68%          34.63%
   Metal3      36.03%    35%       60%       33.83%          36.52%
   Metal4      40.79%    35%       60%       36.23%          42.90%
   Metal5      36.65%    35%       60%       33.53%          39.12%
   TopMetal1   35.02%    25%       70%       27.64%          44.12%
   TopMetal2   0.00%     25%       70%       0.00%           0.00%
   ==========  ========  ========  ========  ==============  ==============

5.5 Fill and timing
-------------------

Fill adds capacitance beside every wire, the clock wires included. The
router's extraction counts the fill of a database as floating metal. In
run R36 the fill raised the total net capacitance by 7.0% in the partition
and by 6.7% at the top (typical corner). Sign-off's own extraction leaves
fill out, and its SPEF is the same with and without fill. The partition's
Liberty views, the top's parasitics in the flow and ``make measure``
therefore count the fill, and sign-off's timing and its SPEF views do not.
``make measure-nofill`` repeats the measurements with the fill taken out
of the extraction.

Each corner is extracted as sign-off's corners are: the platform's rules,
with the capacitance scaled by 0.88 at the fast corner and 1.12 at the
slow one and the resistance unchanged. The flat timing reads one SPEF per
level and corner, the setup margins read the slow corner's, the interface
figures read the top's SPEF of each corner, and each of the partition's
Liberty views is extracted at its own corner. Flat hold at the fast corner
must be at least +0.011 ns in both modes, with fill and without it.

The margins that fill can move are listed below. The worst setup slack
reads 0 at both levels because latches borrow, so the flip-flop setup
margins are given instead.

.. table:: Margins with and without fill, each corner's RC, run R36

   =====================================  ==================  ==================  ===================
   Margin                                 With fill           Without fill        Limit
   =====================================  ==================  ==================  ===================
   Flat hold, ``core_clk``, fast corner   +0.026 ns           +0.036 ns           at least +0.011 ns
   Flat hold, ``smp_clk``, fast corner    +0.031 ns           +0.019 ns           at least +0.011 ns
   Flat hold, ``scan_clk``, fast corner   +0.072 ns           +0.066 ns           at least +0.011 ns
   ``core_clk`` insertion, partition      2.027 ns            1.947 ns            at most 5.1 ns
   ``core_clk`` insertion, block (flat)   3.558 ns            3.421 ns            at most 5.1 ns
   CT offsets                             0.628 to 0.762 ns   0.621 to 0.735 ns   0.55 to 0.85 ns
   ACC offsets                            0.714 to 0.761 ns   0.647 to 0.683 ns   0.55 to 0.85 ns
   Flip-flop setup, partition, slow       +0.162 ns           +0.244 ns           at least 0
   Flip-flop setup, top, slow             +0.106 ns           +0.253 ns           at least 0
   =====================================  ==================  ==================  ===================

The hold margin does not rest on the fill, since both modes keep the
+0.011 ns floor with it and without it. A change at chip level that
removes fill over the block is not allowed, because every metal
layer then falls under its density minimum. A metal-only change inside the
block clears and refills the fill only where it reroutes.

The worst flat hold path depends on the fill. With fill it ends at the
result stream output ``res_data[0]`` from ``u_result_fifo.res_data[0]`` in
both modes. Without fill it runs in mode ``func`` from ``scan_in[17]`` to
the scan data pin of ``u_channel2/u_smp_reset.chain[1]`` (``smp_clk``), and
in mode ``shift`` from the spare flip-flop ``spare_05_sdfrbpq_0`` to the
scan data pin of ``u_accum.g_bank[4].u_bank.read_value[0]``. The
flip-flop setup margins end at ``u_correlator.g_lane[0].u_lane.acc_re_q[21]``
in the partition and at ``u_power.square_im[40]`` at the top, with and
without fill.

Sign-off of the top reads partition views extracted as sign-off extracts
both levels, at each corner's RC without fill, while the flow and ``make
measure`` keep the views with fill. The partition's slow view gives its
``core_clk`` pin a minimum period of 7.502 ns with fill and 7.420 ns
without it, against the 7.692 ns period (run R36). The top itself is
placed, clocked and routed against plan views of the partition, written
with a lighter fill than the released one (specification 10.7), so its
flip-flop setup with the released fill is read after routing by ``make
measure`` and is not a target of its repair.

5.6 Hold cells and room for a late change
-----------------------------------------

Hold buffers may take at most 2% of each level's standard-cell area. The
share in run R36 and the room left are listed below, in um2 and in hold
buffers of 14.5 um2, the size of ``sg13g2_dlygate4sd2_1``.

.. table:: Hold buffers and room, run R36

   ===========  =====  ===========  =============  ======  ======================
   Level        Cells  Area         Standard       Share   Left within 2%
                                    cells
   ===========  =====  ===========  =============  ======  ======================
   Partition    221    2,852.2 um2  829,253.4 um2  0.34%   13,732.9 um2, 946 cells
   Top          757    8,756.3 um2  540,785.5 um2  1.62%   2,059.4 um2, 141 cells
   ===========  =====  ===========  =============  ======  ======================

The top's routed slack shows more room still. ``make hold-classes`` traces
the worst hold path through every hold cell of the top at the fast corner,
in both modes and in five views: the top alone with sign-off's partition
views, flat on sign-off's parasitics with either cell library, and flat on
``make measure``'s parasitics with and without fill. It estimates which
cells can go with a guard of 10 ps over the +0.011 ns floor. Its groups on
run R36 are listed below, with the worst slack of all views and the
surplus.

.. table:: Hold cells of the top by repaired path, run R36

   =======================================  =====  ========  =======  =======  =========
   Group                                    Cells  um2       Worst,   Surplus  Surplus
                                                             ns       cells    um2
   =======================================  =====  ========  =======  =======  =========
   Scan data between top registers          206    1,887.0   0.066    175      1,562.2
   Sample inputs to partitions              136    1,981.3   0.344    136      1,981.3
   Partition outputs to top registers       124    1,478.7   0.319    124      1,478.7
   AXI inputs                               90     1,072.3   0.203    71       762.0
   ``cfg_clk`` and ``core_clk`` crossings   85     1,088.6   0.166    62       713.1
   Functional paths between top registers   37     372.0     0.098    32       319.3
   Result stream outputs                    27     196.0     0.014    0        0.0
   AXI outputs                              25     308.4     0.119    25       308.4
   Scan chain ports                         18     254.0     0.044    11       150.6
   Reset inputs                             5      63.5      0.298    3        30.8
   ``res_ready`` input and SRAM pins        4      54.5      0.231    4        54.5
   Total                                    757    8,756.3            643      7,361.0
   =======================================  =====  ========  =======  =======  =========

By this estimate 643 of the top's 757 hold cells, 7,361.0 um2 or 1.361%
of its standard-cell area, are surplus, because their paths keep their
hold without them. Most of them (435 cells) stand on the sample inputs to
the partitions, on the partition outputs to top registers and on scan data
between top registers, every cell of the first two groups included.
``make hold-surplus`` timed every view in both modes with the 643 cells
given no delay together, and the worst path through them kept 0.023 ns,
above the floor (run R36). They were not removed, because the level meets
its 2% limit with them. A late change at the top that needs more hold
cells than the room above can take them back first, at those paths.

Sign-off and the flow read different revisions of the kit's standard-cell
library. The flow and ``make measure`` read the kit's own library
(revision 0.1.4), and sign-off reads the flow platform's copy (revision
0.1.3). The kit's library on sign-off's min-RC parasitics, a pairing that
neither check times, puts flat ``core_clk`` hold at the fast corner at
-0.010 ns, on the result stream output ``res_data[0]``, a path without a
hold cell (view ``flat_kit`` of ``make hold-classes``, run R36). Sign-off
reads the top's hold at +0.062 ns, and ``make measure`` reads flat
``core_clk`` hold at +0.026 ns with fill and +0.036 ns without it.

6. Test
=======

6.1 Scan mode
-------------

The block has full scan with 30 chains. For scan shift ``scan_mode`` and
``scan_en`` are held high. ``scan_mode`` selects ``scan_clk`` at every clock
multiplexer, bypasses every reset synchronizer so that the reset pins drive
the registers directly, and holds every SRAM disabled. ``scan_en`` selects
the scan input of every scan flip-flop and opens the clock gates in front of
them. The reset pins must therefore be held high during shift. In functional operation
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

.. table:: Scan chains, run R35

   ===========  ===================  ============  =========  ====================
   Chains       Level                Clock         Length     Scan pins
   ===========  ===================  ============  =========  ====================
   6c to 6c+4   channel c (0 to 3)   ``core_clk``  555, 556   ``scan_in[6c+4:6c]``
   6c+5         channel c (0 to 3)   ``smp_clk``   320        ``scan_in[6c+5]``
   24 to 28     top                  ``core_clk``  588, 589   ``scan_in[28:24]``
   29           top                  ``cfg_clk``   132        ``scan_in[29]``
   ===========  ===================  ============  =========  ====================

``scan_out`` has the same bit numbers as ``scan_in``. In each channel chains
6c to 6c+3 hold 555 flip-flops and chain 6c+4 holds 556. In the top chains
24 to 27 hold 588 and chain 28 holds 589. The chains hold 15,457
flip-flops in all, the 180 spare flip-flops included, and a full load
takes 589 ``scan_clk`` cycles (23.6 us), set by the top's chain 28. The
latch arrays of the partitions and of the FFT and the SRAMs are not in any
chain.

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

``make handoff HANDOFF_RUN=R36 HANDOFF_SIGNOFF=build/release`` builds the
views below from the databases of run R36 and its release sign-off runs,
one folder per level under ``build/handoff``, 11 files and a manifest for
each level and 559 MB in all. Their headers name run R36 and commit
``14ff1fa``. The target first checks that each level's sign-off report
says PASS and that every file that sign-off read still has its recorded
sha256 (43 files of the partition and 48 of the top in run R36), so a view
can come only from the signed-off layout. Every text file opens with a
comment that names the run, the commit, the source database and the
sign-off verdict, and ``manifest.tsv`` gives the sha256 and source of every
file, the GDS included.

.. table:: Hand-off views, each level

   ==========================  =====================  =======================================
   File                        Corners or modes       Made from
   ==========================  =====================  =======================================
   ``LEVEL.gds``                                      routed layout with its metal and Activ
                                                      fill, the partitions and the kit's
                                                      SRAMs merged into the top
   ``LEVEL.lef``                                      abstract of the routed database,
                                                      each signal pin's port holding the
                                                      wire that leaves the pin
   ``LEVEL_CORNER.lib``        slow, typ, fast;       timing model of the routed block, one
                               mode ``func``          corner loaded per session
   ``LEVEL.v``                                        netlist exported by sign-off from the
                                                      signed-off DEF, antenna diodes included
   ``LEVEL_CORNER.spef``       slow, typ, fast        sign-off's extraction, without fill
   ``LEVEL.func.sdc``,         ``func``, ``shift``    the block's constraints, with each port
   ``LEVEL.shift.sdc``                                budget resolved to a register on the
                                                      routed tree, so that no sign-off script
                                                      is needed to read them
   ==========================  =====================  =======================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM's -55 C Liberty). The timing models are
abstract models of the routed block in mode ``func``, so figures taken from
them are estimates, and they carry no shift-mode arcs. ``cfg_clk`` is a
pin of its own in the models, so the chip's constraints must define it as
``core_clk`` divided by 2, as section 2.3 describes.

In the partition's abstract each signal pin's port holds the wire that
leaves the pin on its layer, and the obstruction is cut back to the layer's
minimum spacing from that wire. A router at the level above therefore
treats the wire as part of the pin and not as a foreign obstruction, and
the top routed with no router violation in run R35. The top's own abstract
is built the same way, and none of its 383 signal pins has an obstruction
closer than the layer's spacing (run R36).

Each channel's sample pins (``chC_smp_*``) carry, against ``smp_clk``, the
sample window of section 2.4 for that channel and corner, and not the arcs
of the abstract model. The hold tables hold 0.8 ns plus T early, and the
setup tables the 10 ns period less 4.0 ns plus T late, at every slew, with
T timed in the view's own session (0.769 to 0.771 ns early and 0.871 to
0.873 ns late at the slow corner in run R36). The view reads sign-off's
parasitics, which are scaled at the slow and fast corners and leave out
fill, so its T differs from the figure of section 2.4, which rests on the
flow's extraction with fill. In run R36 the view's T at the slow corner is
4 to 6 ps longer. The ``smp_clk`` pin's clock tree path is that of the
model. In the slow view of run R36 it is 1.644 ns (minimum) to 1.713 ns
(maximum) for a rising edge at zero input slew, within the span of the
register arrivals of section 2.4.

The partition's models are the flow's views of run R36, each extracted at
its own corner's RC with the release fill, the views that the top's finish
and ``make measure`` read. The top's sign-off read views of the same
layout without fill (section 5.5). The top's own LEF and Liberty read the
partition's views and sign-off's SPEF of the top at each corner, and no
sign-off run judged them. ``make handoff`` reads every view back in both
modes, compares each abstract's size with its die, and checks that
clock-to-output falls from slow to typical to fast on three or four
outputs of each level (``res_valid`` 3.596 to 5.500 ns slow, 1.498 to
2.361 ns fast at the top in run R36, an estimate). The models were not
compared with flat timing of the routed block.

8. Estimates and items not checked
==================================

The items below rest on a model or were not checked on the layout of runs
R35 and R36.

- The static IR drop rests on ideal supplies at the 92 strap ends of VDD
  and the 94 of VSS. Dynamic IR drop was not analysed.
- Power and the currents of section 4.3 are at the typical corner with the
  testbench's workload. The activity comes from a simulation without cell
  delays, so glitch power is left out. The SRAMs' access energy is added
  from the workload's access rates (0.1636 mW per top SRAM, 0.0975 mW per
  partition SRAM), because the power analysis counts only a fraction of it.
  Every partition counts in the top with the 16.14 mW of its own run.
- Electromigration of the supply grid is checked by the project's own
  script, not by sign-off (section 4.5). Its limits at 125 C are derated
  from the kit's 105 C figures with textbook values, and its currents rest
  on the typical corner's workload power, so its ratios are estimates.
- The kit's documents that can be read here give no limits for
  alternating current, so the clock wires were not held to one. The example
  of section 4.6 is an estimate.
- The slow and fast parasitics are the nominal extraction with its
  capacitance scaled by 1.12 and 0.88. The kit's min, nom and max rule sets
  are not used. They gave 2.1 to 2.9 times sign-off's capacitance in run
  R24, which was not measured again on the delivered layout.
- The flow's extraction leaves out the vias' resistance and gave about a
  ninth of sign-off's wire resistance in run R24, not measured again on the
  delivered layout. The partition's Liberty views and ``make measure`` rest
  on it.
- Sign-off's extraction leaves the metal fill out, so sign-off's timing and
  the SPEF views do not count it. The partition's Liberty views in the
  flow, the flow's parasitics and ``make measure`` count it, and the top's
  sign-off reads partition views without it (section 5.5). With the fill,
  flip-flop setup at the slow corner is +0.162 ns in the partition and
  +0.106 ns at the top (run R36).
- The top's repair did not see the released partition's fill, because the
  top is placed, clocked and routed against plan views (section 5.5).
- Sign-off reads the flow platform's copy of the standard-cell library
  (revision 0.1.3), and the flow and ``make measure`` read the kit's
  (revision 0.1.4). The kit's
  library on sign-off's min-RC parasitics puts flat ``core_clk`` hold at
  -0.010 ns at the fast corner (section 5.6), a pairing that no check of
  the release judges.
- ``make measure`` checks the scheduled SRAM clock offsets at the slow
  corner's RC with fill, and ``make measure-nofill`` without it. With
  sign-off's parasitics every offset of run R35 lies within 0.049 ns of its
  plan (the Rectorite-PCA clock skew schedule, section 2.1).
- The top's own LEF and Liberty views are abstract models and were not
  judged by sign-off (section 7).
- The hold surplus of section 5.6 was timed with the cells given no delay
  (``make hold-surplus``), not laid out without them, and no hold cell was
  removed.
- DRC at the top treats the partitions and the SRAMs as black boxes. The
  partitions passed DRC and LVS in their own sign-off of run R36, with the
  release fill, and the SRAMs are the kit's. Metal density is checked by
  sign-off at the top on the merged GDS. The partition's sign-off leaves
  density out, and its density is recorded by the project's density script
  alone (section 5.4).
- The phase tolerance, the ``smp_clk`` trunk delay, the sample window and
  the ``smp_clk`` insertion delay of sections 2.3 and 2.4 rest on the
  flow's extraction at each corner's RC, with fill, as run R36 measured
  them. Sign-off's parasitics were not used for them.
- Scan is timed in shift mode only. No test patterns have been generated.
  A shift simulation through every chain (``make scan-shift-pca_channel``
  and ``scan-shift-pca_top``) passed 6 of 6 and 30 of 30 chains on the
  final netlists of run R36.
