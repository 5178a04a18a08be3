.. ===========================================================================
.. r13_area_recovery.rst : area breakdown and the area recovery attempts
.. ===========================================================================

==========================================
R13: area breakdown and area recovery
==========================================

1. Breakdown of release 1.0
===========================

Release 1.0 (run R12) is signed off at a die of 8.779 mm2 against the
requirements' 7.0 mm2. ``make area-breakdown`` reads each level's
synthesized netlist and routed database and counts every standard cell by
unit and by kind. Inserted cells are recognized by the names that the flow
gives them, and a cell of no known kind stops the measurement. Its totals
must equal the synthesis report and the area measurement of the same
databases, which they do at both levels (12 of 12 checks). It was run with
``BREAKDOWN_BUILD`` set to R12's build folder.

.. table:: Area by kind, release 1.0 (um2)

   =======================================  =========  =========  =========  =========
   Kind                                     Partition  Partition  Top        Top
                                            synthesis  routed     synthesis  routed
   =======================================  =========  =========  =========  =========
   Flip-flops, plain area                   148,439.7  148,465.1  173,581.8  173,716.1
   Scan twins, extra area                           -   43,952.0          -   51,398.3
   Latches                                  125,411.3  125,411.3   47,192.5   47,192.5
   Clock gates                                5,064.0    5,064.0    1,607.6    1,607.6
   Combinational logic                      275,462.2  260,310.2  252,540.9  243,354.6
   Clock tree, trunks and offsets                   -   24,414.5          -   20,263.3
   Repair buffers (timing, design, ports,           -   32,746.3          -   41,141.5
   SRAM reads, long wires)
   Hold buffers                                     -    2,745.2          -   10,942.6
   Antenna diodes                                   -      310.3          -    4,283.8
   Tie cells                                     14.5    7,576.9       14.5    8,099.5
   Total                                    554,391.7  650,995.8  474,937.3  601,999.8
   =======================================  =========  =========  =========  =========

The latch-array word clocks get trees of their own, which are 70% of the
partition's tree (16,939 um2). The top's sample band holds 8,326 um2, of
which 4,819 um2 are hold buffers on the sample inputs.

The fixed part is what the function holds at one sample per cycle. In a
partition it is the window buffers, the reference array, the correlator
copy, the corner-turn and the capture FIFO (258,957 um2 routed), and at the
top the FFT (318,892 um2). Against the budgets of a 7.0 mm2 die (0.41 and
0.42 mm2), the rest would have to fall by 61% in a partition and by 64% at
the top, so 7.0 mm2 is not expected at fixed function.

2. Attempts
===========

Each attempt was measured at synthesis, placement and routing of both
levels, with ``make finish-pca_top`` and ``make measure``. Partition
savings weigh about 6.45 um2 of die per um2, top savings 1.67 um2 until
the strip rule sets the top's width.

2.1 Microarchitecture inside the existing cycles
------------------------------------------------

Every changed module was compared with its release 1.0 copy, cycle by
cycle on every output, in scratch harnesses (0.3 to 1 million random
cycles each, each seen to fail on a planted fault) and beside the old
modules in all 12 bench runs. The locked bench passes at both levels with
a latency of 88 cycles and a pulse interval of 320, and a copy at
``LANES = 8`` runs the workload at an interval of 128 with latency 88.

.. table:: Microarchitecture changes (synthesized um2)

   ==========================================  ===========  ===========
   Change                                      Before       After
   ==========================================  ===========  ===========
   Interpolator, rotator, CORDIC, lanes        217,543      184,545
   Window, reference, peak, write queue        295,066      283,263
   Partition, total                            554,186      510,296
   Accumulator, shared adder                   67,916       25,987
   FFT, twiddle rounded before its register    278,118      265,609
   Top, total                                  474,789      418,639
   ==========================================  ===========  ===========

The power unit (-4,400 um2) and a latch array for the result FIFO (-9,300
um2) were built too and reverted: the top's width is set by the strip rule
once the partitions shrink, so they gained no die, and without them the
top's utilization fell to 59.6% against the 60% floor. A three-multiplier
lane product, a three-multiplier twiddle, a latch array for the FFT's
size-8 delay line and hand-written squarers each came out larger.

2.2 Implementation
------------------

.. table:: Implementation levers on release 1.0 (routed um2)

   ========================================  ===========  =========  =======================
   Lever                                     Partition    Top        Outcome
   ========================================  ===========  =========  =======================
   Synthesis for area, high effort           -3,422       -3,326     reverted: rtl check
                                                                     fails (676 registers)
   Recovery after repair                     -1,083       +755       reverted: top hold
                                                                     2.20%
   Sample budgets from the partition's       0            -2,127     this form reverted:
   module pin                                                        flat timing cannot time
                                                                     a module pin (kept from
                                                                     the leaf driver, section 3)
   Shared SRAM tie cells                     0            -          reverted: the clock
                                                                     stage splits them again
   Buffer growth 7.5% in the outline         -            -          kept
   ========================================  ===========  =========  =======================

The sample-budget change removed 2,127 um2 of hold buffers and nothing
else. Its first form named the partition's ``smp_clk`` module pin as the
reference, which flat timing cannot read, so that form was reverted.
Section 3 keeps the budgets from the same pin in the partition-level
analysis and from the leaf cell that drives the pin in flat timing. The growth allowance only matches the outline to the routed area
(8.8% measured), so it moves no die by itself.

2.3 Floorplan
-------------

The partition's grid has no ring, so its die margin holds only the pins'
escape wires and falls from 10.08 to 5.04 um. The top's west, north and
south margins fall from 20.16 and 22.68 um to 10.08 and 11.34 um. On the
release 1.0 netlists this gave a die of 8.579 mm2 (-2.3%), with both levels
routed without a marker. The top's last TopMetal1 pair moves from the
banks' west halo to the middle of the banks, because the one track over
capacity of runs R9 and R10 lay beside its via stacks. That edge is clear,
but one track over capacity appeared at a bank corridor's mouth, and the
candidate below has two.

3. Candidate and its hold buffers
=================================

The first candidate combined the kept changes (commits ``4aee835`` to
``888103a``). Both levels routed without a router marker with setup slack
0.000 ns at the slow corner, but the top's hold buffers took 2.90% of its
cell area against 2% (15,724 um2, against 10,943 um2 in release 1.0). The
hold repair's first endpoints showed the cause:

.. code-block:: text

   release 1.0   0 |  0 |   0 | 0 | +0.0% | -1.015 | -119.315 | u_channel3/scan_in[5]
   candidate     0 |  0 |   0 | 0 | +0.0% | -1.853 | -164.494 | u_channel3/scan_in[5]
                 5 |  0 | 106 | 0 | +0.0% | -1.215 | -159.942 | u_channel3/smp_data[24]

Both are smp_clk inputs of a partition. The partition's smp_clk tree was
delayed at its root to the mean arrival of its core_clk registers, for scan
shift, where both pins carry scan_clk. The smaller partition's core_clk
mean had risen from 1.479 to 1.613 ns (slow), and the balance now took two
delay cells where it had taken one, so the smp_clk registers lay 1.558 ns
behind the pin in place of 1.204 ns. The top's sample budgets counted from
the smp_clk port, so the top made up that latency and its own 0.96 ns trunk
with delay cells on every sample input and smp_clk chain input.

Two changes remove the padding at its cause. The partition no longer
delays its smp_clk tree (the few shift paths between its two trees get
hold buffers inside the partition, 0.35% to 0.45% of its area), and the
top counts each channel's sample budgets from that partition's smp_clk pin
(in flat timing from the leaf cell that drives it). The partition's own
constraints count from its registers' mean arrival, not from the pin.
Sign-off's limit counts these budgets from the registers' mean arrival,
which is later than the pin, so the constraint remains the stricter one
for hold.

.. table:: Top hold buffers

   ==================================================  ==========  ======
   Build                                               Area (um2)  Share
   ==================================================  ==========  ======
   Release 1.0 (R12)                                   10,943      1.82%
   First candidate                                     15,724      2.90%
   Release 1.0 top behind the new partition            15,433      2.53%
   Candidate, smp_clk tree not delayed                 12,273      2.26%
   Candidate, and budgets from the partition pins      10,037      1.87%
   ==================================================  ==========  ======

The global route of the candidate leaves two tracks over capacity on two
gcell edges where the channel between ``u_channel1`` and ``u_channel2``
meets the gap, and detailed routing ends with no marker. A 15.12 um
channel cleared them, but the top's utilization then falls below 60%, and
narrowing the banks' west halo to 5.04 um to win it back left one track at
a bank corridor's mouth and a hold share of 1.96%. Both were reverted.

The table below compares the release 1.1 candidate (commit ``f038680``,
built with 8 threads, ``make measure``) with release 1.0.

.. table:: Release 1.0 and the release 1.1 candidate

   ===================================  =============  =============
   Figure                               Release 1.0    Candidate
   ===================================  =============  =============
   Partition, synthesized               554,186 um2    510,296 um2
   Partition, routed cells              650,996 um2    600,144 um2
   Partition die                        1.6052 mm2     1.4987 mm2
   Partition utilization, routed        62.7%          62.8%
   Top, synthesized                     474,789 um2    418,639 um2
   Top, routed cells                    601,999 um2    535,896 um2
   Top utilization, routed              61.1%          60.5%
   Hold buffers, partition              0.42%          0.45%
   Hold buffers, top                    1.82%          1.87%
   Die                                  8.7787 mm2     8.1622 mm2
   Die height over width                1.53           1.52
   ===================================  =============  =============

The die falls by 0.617 mm2 (7.0%), so the attempts together pass the 2%
mark, and the candidate goes through the whole flow (run R14). Every
project measurement passes on it.

4. Not run in this record
=========================

Sign-off of the candidate, gate simulation and the shift simulation of its
chains belong to run R14. The 7.0 mm2 outline and the global route
overflow stand open in ``signoff/pending``.
