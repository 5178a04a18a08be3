.. ===========================================================================
.. r04_top_backend.rst : top from placement to GDS
.. ===========================================================================

==================================
R4: top clock tree, route, GDS
==================================

1. Run
======

The top was placed again on the re-sized partition of commit ``295617b``
and taken through its own clock trunks, the tree of its registers, the
balance to the partitions, the ACC offset, routing, fill and the GDS merge
with the partition's layout
(``make -f Makefile -f flow/backend_top.mk finish-pca_top``). The project's
measurements (``measure-pca_top``, flat timing included) and the sign-off
groups ``slack``, ``electrical``, ``clocks``, ``parasitics`` and ``corners``,
then ``placement``, ``macros``, ``grid``, ``routing`` and ``antenna``, ran on
the routed top.

2. Cause and fix
================

The stock tree from the south pin reached the top's registers after
3.0 ns, with a path depth of 16 to 18. It also cloned the clock muxes and
buffered their select inputs as if they were clock gates. The muxes now sit
at mid-height in the channel beside the partition column, fed from their
ports over repeaters, and are kept from the tree builder. The partition
pins and the ACC pins leave the clock nets before the tree and are joined
afterwards by the project's own trunks.

The first ACC offsets moved as later pins were added, because each SRAM
hung a head buffer on a delay cell's output. The accumulator registers
then arrived 0.47 ns after the rest of the top:

.. code-block:: text

   GROUP u_accum.u_clock_gate.u_icg     661 mean 3.765 min 3.734 max 3.794
   GROUP u_fft.u_clock_gate.u_icg      1476 mean 3.288 min 3.240 max 3.320

The SRAMs now have one strong tap on the gate output, made before the
registers' chain is balanced, and every pin is measured again once all are
in place. The routed offsets still came out 0.10 ns below the tree's
estimate (0.63 to 0.65 ns at the tree, 0.51 to 0.58 ns routed, two banks
outside 0.15 ns), so the SRAM pins are aimed 0.10 ns early.

Global routing first overflowed in the west margin beside the partition
column, where the south scan pins under the column met the sample wires.
The south pins now sit east of the column. The shared pre-route step also
took the partitions for SRAMs and put 191 read buffers beside their pins,
inside the channels. It now leaves the partitions out, which changes
nothing for the partition itself (its routed database came out the same).
The remaining overflow lay in the logic column and in the corridors of the
southern bank pairs, where both banks' pins meet. The top's own Metal2 and
Metal3 reserve was lowered (0.20 and 0.15 of the tracks, from 0.65 and
0.50), and the corridors grew from 11 rows to 17 (64.26 um). Global
routing then ended with 15 tracks over the adjusted capacity on 13 gcell
edges, beside the trunks in the channel at y = 1,066 to 1,094 um, with no
edge short of tracks. Detailed routing ended clean.

3. Figures
==========

Each layout below was routed and measured with nominal extraction at the
slow corner. The first column is the first full route, with the south pins
still under the column, and the last is the final layout.

.. table:: Layouts of R4

   ===============================  ===========  ===========  ===========  ===========
   Figure                           First route  Shared taps  Own tap      Final
   ===============================  ===========  ===========  ===========  ===========
   Top register spread              n/a          0.763 ns     0.203 ns     0.212 ns
   ACC offsets, lowest              n/a          0.328 ns     0.514 ns     0.648 ns
   ACC offsets, highest             n/a          0.777 ns     0.582 ns     0.726 ns
   Hold buffers, share of area      n/a          2.19 %       1.63 %       1.42 %
   Overflow, tracks                 1,322        254          273          15
   Edges short of tracks            8            0            0            0
   Router violations                1            0            0            0
   ===============================  ===========  ===========  ===========  ===========

Sign-off ran the timing groups in 2.5 minutes and the layout groups in
about 2 minutes, and every group passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 54 s
   PASS  clocks       13 of 13 items passed, 148 s
   figures: period_ns=7.692 setup_slack_ns=0 hold_slack_ns=0.07829
   PASS  routing      6 of 6 items passed, 109 s

Worst slacks from sign-off (maximum RC at the slow corner) are listed
below. Setup reads 0.000 ns everywhere, at the FFT delay-line latches,
which borrow time.

.. table:: Sign-off slack (R4)

   ======  ==========  =========  =========
   Mode    Corner      Setup      Hold
   ======  ==========  =========  =========
   func    slow        0.000 ns   0.272 ns
   func    typical     0.000 ns   0.201 ns
   func    fast        0.000 ns   0.097 ns
   shift   slow        0.000 ns   0.333 ns
   shift   typical     0.000 ns   0.174 ns
   shift   fast        0.000 ns   0.078 ns
   ======  ==========  =========  =========

The final layout gave the figures below, from the project's measurements.

.. table:: Final layout (R4)

   ==================================================  =================
   Figure                                              Value
   ==================================================  =================
   Partition ``core_clk`` pin spread                   0.007 ns
   ``core_clk`` insertion, port to register, flat      3.107 ns
   ``core_clk`` skew, all registers, flat              0.236 ns
   ``smp_clk`` skew, flat                              0.035 ns
   Sign-off clock skew figure                          0.168 ns
   ACC offsets, banks 0 to 7                           0.726, 0.700,
                                                       0.663, 0.664,
                                                       0.650, 0.648,
                                                       0.702, 0.690 ns
   Hold buffers                                        684 cells, 1.42 %
   Worst flat hold, func, slow and fast                0.262, 0.044 ns
   Worst flat hold, shift, slow and fast               0.183, 0.033 ns
   Antenna violations, after global route and final    108, 0
   Diodes at partition pins and the gates they drive   564
   Placed standard-cell area                           0.597 mm2
   Utilization (top's own cells and SRAMs)             52.8 %
   ==================================================  =================

4. Open
=======

The utilization misses its 60% target (52.8%), as the floorplan already
showed, because the east strip's width follows from the bank, its halo and
the logic column. Only the sign-off groups named above ran. DRC, LVS,
power, IR drop, crossings, equivalence and the bench were not run on this
layout, and neither was the stricter antenna deck for the diodes at the
partition pins. Global routing still reports 15 tracks over its adjusted
capacity. The ACC offsets rest on a bias of 0.10 ns, taken from one pair of
layouts. The scan shift balance was set on the placement estimate, and the
routed shift arrivals at the partition pins were not measured apart from
the flat shift timing. The sign-off slack of the top times the partitions
by their Liberty views, and the flat figures use nominal extraction.
A second build from the same inputs gave the same databases and DEFs at
every stage. Only the GDS files differ, in their header dates.
