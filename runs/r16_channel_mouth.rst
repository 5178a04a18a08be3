.. ===========================================================================
.. r16_channel_mouth.rst : global-route overflow at the middle channel mouth
.. ===========================================================================

===============================================
R16: global-route overflow at the channel mouth
===============================================

1. Overflow of release 1.1
==========================

Release 1.1 (run R14) starts detailed routing of the top with two tracks
over capacity on two gcell edges. Both lie where the channel between
``u_channel1`` and ``u_channel2`` opens into the 15.12 um gap east of the
partition column. The top was rebuilt from its floorplan with 3 threads
on the release 1.1 scripts, and global routing gave the same two edges.

.. code-block:: text

   capacity:16 usage:17 congestion:1   (1749.6, 1749.6) - (1756.8, 1756.8)
   capacity:8  usage:9  congestion:1   (1749.6, 1764.0) - (1756.8, 1771.2)
   [INFO GRT-9011] Tightest area (1742.4, 1699.2) (1771.2, 1728.0) um: 132%
   of what detailed routing can fill; 1.7% of the die is above 100%.

Both are horizontal edges at x = 1756.8 um, the partitions' east edge. The
channel spans y = 1753.92 to 1765.26 um and so covers three gcell rows. The
outer two are cut short by the keep-out over the partitions, which leaves
4.08 um and 2.46 um of free height, so their edges into the gap carry 16
and 8 tracks where the full row in the middle carries about 30.

2. What crowds the mouth
========================

The route guides and the connections of the 17 and 9 nets on the two
edges fall into the groups that the table below lists.

.. table:: Nets on the two edges in run R14

   ===============================================  ==================  ===============
   Nets                                             Layers              Source
   ===============================================  ==================  ===============
   ``u_channel1`` ``scan_in[1]`` to ``[5]``         M4 in the gap, M3   partition pins
   ``u_channel1`` ``scan_out``, four of six         M3 and M5           partition pins
   ``scan_en``, ``scan_mode`` to the partition      M3, M5              channel wires
   and to the smp_clk mux
   Nets that go round (``u_col_sched``,             M4 in the gap, M5   detours
   ``u_axi_regs``, ``u_accum``, repair buffers)
   ===============================================  ==================  ===============

The five ``scan_in`` pins sit on the south edge of ``u_channel1``, 3 to
8 um from its east edge, in the gcell row with 8 tracks. Their wires come
up the gap from the south ports, but the partition-pin diodes stood in the
row north of the mouth (y = 1771.19 um), so every wire crossed the mouth
into the gap and back. The ``scan_out`` wires run the length of the channel
and turn south through the lower row.

The mouth of the middle channel is also where the core_clk and cfg_clk
muxes, their root buffers, the trunk centre, the first scan_clk repeater
towards the smp_clk mux and the balance delay cells stand, since the trunk
rises to mid-height. With the top's logic placed in the gap around them,
the gap has no vertical track left near mid-height, and nets that cross
it vertically (``net9180`` from y = 1623 to 1831 um at x = 2040 um, for
example) go round through the channel and pass both edges twice.

3. Trials
=========

Each trial was taken to global routing on the release 1.1 partition. The
overflow below is the count that detailed routing starts from, after the
repairs and their incremental routes.

.. table:: Global-route trials

   ==========================================================  ===================
   Trial                                                       Overflow
   ==========================================================  ===================
   Release 1.1 scripts                                         2 tracks, 2 edges
   Channel-pin diodes in a row reaching the pin's height       4 tracks, 2 edges
   on the driver's side
   Channel-pin diodes in a row wholly south of the pin         1 track, 1 edge
   Channel-pin diodes in a free site level with the channel    2 tracks, 1 edge
   Clock muxes 20 um east of the gap                           2 tracks, 1 edge
   Soft blockage 35 um wide at each mouth                      4 tracks, 4 edges
   Soft blockage over the gap at each mouth                    1 track, 1 edge
   Blockage over the gap and diodes level with the channel     0
   ==========================================================  ===================

In the first diode trial the legalizer moved the diodes back north of
the mouth, where the clock cells fill the rows. The 35 um blockage moved
the logic against the banks' west halo and left edges over capacity at
bank corners. Vertical tracks taken from the partitions' east keep-out by
a region adjustment changed nothing. Each half of the kept fix alone
left the other edge over, so both are kept.

4. Fix
======

A soft placement blockage now covers the gap for 50 um on either side of
each channel mouth (``CHANNEL_MOUTH_REACH``). Global placement keeps the
top's logic out of it, and the legalizer still places the clock cells, port
buffers and diodes there. The diode of a partition input on a south or
north edge now takes the first free site in the row level with the
channel's middle, so its wire enters the channel through the full gcell
row. The channels, the outline and the clock structure are unchanged.

.. code-block:: text

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 10/30
   Total          1898396        325494           17.15%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1857.6, 950.4) (1886.4, 979.2) um: 122% of
   what detailed routing can fill; 1.3% of the die is above 100%.

No incremental route after the repairs reports an edge over capacity. The
standard cells in the gap beside the middle mouth fell from 43 to 31 at
placement (403 to 319 um2).

5. Results
==========

The whole top was built to GDS with 3 threads (``make finish-pca_top``),
then judged by the routed checks at both corners and ``make measure``. The
table below compares it with release 1.1.

.. table:: Release 1.1 and run R16, top

   ====================================  ==============  ==============
   Figure                                R14             R16
   ====================================  ==============  ==============
   Global-route overflow                 2 on 2 edges    0
   Die                                   8.1622 mm2      8.1622 mm2
   Routed standard cells                 535,896 um2     536,556 um2
   Utilization (project's basis)         60.5%           60.6%
   Hold buffers, share                   1.87%           1.88%
   Hold buffers at global route          364             389
   Setup and hold at global route        none failing    none failing
   Router markers                        0               0
   Routed setup and hold, slow and fast  0.000 ns        0.000 ns
   Flat hold, core_clk, fast                             0.082 ns
   Flat hold, scan_clk shift, fast                       0.082 ns
   core_clk insertion delay, tree        3.245 ns        3.312 ns
   Partition clock pin spread            0.010 ns        0.003 ns
   ACC offsets, slow                     0.611 to 0.706  0.653 to 0.751
   ====================================  ==============  ==============

Every item of ``make measure`` for the top passed, and the floorplan check
failed only on the die area that ``signoff/pending`` lists.

6. Not run
==========

The sign-off command was not run on this layout, so its hold, DRC, LVS,
antenna and IR figures are those of run R14 until the next whole sign-off.
The partition was not changed.

7. With the spare cells
=======================

The spare cells of release 1.2 make each partition 3.78 um taller, which
moves every channel against the gcell grid. On the first top with spares
(commit ``ce9ba88``, 8 threads) the mouth between ``u_channel2`` and
``u_channel3`` overflowed instead.

.. code-block:: text

   capacity:24 usage:26 congestion:2   (1756.8, 878.4) - (1764.0, 885.6)
   srcs: ... net:scan_in[7] net:u_accum._0571_ ... net:net2598 ... net:net2603

The partition's south edge held its scan ports, ``scan_en``,
``scan_mode`` and ``core_rst_n``, with the six ``scan_out`` pins near the
middle of the edge and ``scan_in[0]`` at its west end. Every one of their
top wires therefore entered a channel at its mouth and ran along it. These
pins now stand in the east edge's corridor with the column pins (commit
``b10107b``), so no top wire enters a channel, and the top's global route
ends with no overflow (``Total 0 / 0 / 0`` in the final congestion
report). The whole sign-off of release 1.2 (run R18) confirms it.
