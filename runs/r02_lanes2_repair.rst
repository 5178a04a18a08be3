.. ===========================================================================
.. r02_lanes2_repair.rst : LANES = 2 and setup repair at placement
.. ===========================================================================

===========================================
R2: LANES = 2 and setup repair at placement
===========================================

1. Run
======

Both levels were synthesized and placed at full size with ``LANES = 2``
(RTL of commit ``4dbef53``, flow of ``813543c``). The place stage now runs
``repair_timing -setup`` after detailed placement, and legalizes again.

2. Cause and fix
================

In R1 the worst paths were weak gates driving high-capacitance nets: the
window buffers' 48-word read multiplexers and the accumulator adders'
broadcast input. Setup repair after placement sized and buffered them.
Repair once strung a chain of 14 rebuffer cells on a side path at the top;
the place stage now removes such chains (eight or more buffers) by name and
repairs again.

3. Figures
==========

The table compares the placed partition before and after, and gives the
top.

.. table:: Placement, slow corner, ideal clocks

   ==========================  ==============  ==============  ==============
   Figure                      R1 partition    R2 partition    R2 top
   ==========================  ==============  ==============  ==============
   LANES                       8               2               2
   Synthesized cells           46,800          36,871          32,191
   Placed cells                51,353          39,755          36,566
   Placed std-cell area        0.796 mm2       0.637 mm2       0.568 mm2
   Die                         2011 x 1005 um  1868 x 934 um   2483 x 3893 um
   Die area                    2.02 mm2        1.74 mm2        9.67 mm2
   Utilization                 57.0%           56.8%           49.8%
   WNS ``core_clk``            -5.32 ns        0.000 ns        -0.017 ns
   WNS ``smp_clk``             +2.59 ns        +2.99 ns        +1.58 ns
   WNS ``cfg_clk``                                             +1.53 ns
   ==========================  ==============  ==============  ==============

The remaining top path starts at an accumulator SRAM's clock pin and ends in
that bank's read register (6.74 ns of clock-to-output and two gates). The
early macro clock of the skew schedule (0.7 ns) is planned for it.

4. Open
=======

The top's die is 9.67 mm2 against 7.0 mm2 and its utilization 49.8% against
60%, both set by the partition's size (specification, section 9.3). Shift
mode and the fast corner were not timed at placement.
