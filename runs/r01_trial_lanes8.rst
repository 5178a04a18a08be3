.. ===========================================================================
.. r01_trial_lanes8.rst : first synthesis and placement at LANES = 8
.. ===========================================================================

=====================================
R1: trial synthesis at LANES = 8
=====================================

1. Run
======

The first synthesis and placement of both levels used the planned
``LANES = 8``. The partition RTL was that of commit ``bc96189``; the top's
RTL was still being written and had not been committed, so its figures are
those of a working copy. Placement ran the resize step (design-rule repair)
but no timing repair.

2. Results
==========

The synthesized counts by unit were as follows (partition, slow corner).

.. table:: Partition units at LANES = 8

   ==================  ======  =======  ======  ==========
   Unit                Flops   Latches  Logic   Area (um2)
   ==================  ======  =======  ======  ==========
   ``u_correlator``    874     0        10959   147,972
   ``u_window``        126     3072     3975    140,876
   ``u_interp``        499     0        8536    105,615
   ``u_reference``     218     1536     2905    87,522
   ``u_peak``          679     0        3860    68,483
   ``u_rotator``       336     0        4650    62,102
   ``u_corner_turn``   568     0        787     35,509
   ``u_capture``       364     0        944     26,402
   ``u_cordic``        70      0        912     12,024
   others              204     0        514     14,779
   ``pca_channel``     3940    4608     38043   701,282
   ==================  ======  =======  ======  ==========

The levels placed as below.

.. table:: Placement at LANES = 8

   ==========================  ===============  ===============  ============
   Figure                      ``pca_channel``  ``pca_top``      Plan
   ==========================  ===============  ===============  ============
   Synthesized cells           46,800           31,807           26,000 / 21,000
   Placed cells                51,353           36,103
   Placed std-cell area        0.796 mm2        0.559 mm2        0.42 / 0.40 mm2
   Die                         2011 x 1005 um   2626 x 4181 um
   Die area                    2.02 mm2         10.98 mm2        7.0 mm2 total
   WNS ``core_clk``            -5.32 ns         -4.36 ns
   WNS ``smp_clk``             +2.59 ns         +0.35 ns
   WNS ``cfg_clk``                              +2.60 ns
   ==========================  ===============  ===============  ============

3. Diagnosis
============

The block placed 241,500 cells (four partitions of 51,353 and a top of
36,103) against a plan of 125,000, and the outline that the utilization
targets give is 10.98 mm2. Eight correlator lanes take 0.148 mm2 of the
partition, and a lane with its share of the peak search adds about 1,700
placed cells. The window buffers and reference are latch arrays as planned,
so their 4,608 latches (0.14 mm2) are already the smaller form. The
interpolator's eight tap multipliers and the FFT's two complex twiddle
multipliers are needed at one sample per cycle.

Both worst paths had weak gates on high-capacitance nets, which timing
repair had not yet seen: the window read port (``u_window.state_q`` to
``corr_data``) and the accumulator's adder input (``u_power`` to the bank
sums).

4. Decision
===========

``LANES`` was set to 2, the value within 2 to 8 that comes nearest 125,000
placed cells (specification, section 9), and setup repair was added to the
place stage. The outline stays above 7.0 mm2 and is reported as open.
