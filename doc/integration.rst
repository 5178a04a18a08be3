.. ===========================================================================
.. integration.rst : notes for the chip team that places the block
.. ===========================================================================

===============================
Rectorite-PCA integration notes
===============================

1. Block
========

``pca_top`` is delivered as one hard block of 2394.24 x 3666.60 um (8.779
mm2), with its four channel partitions and twelve SRAMs inside. It is
placed with the capture block on its west edge, the reporting block on its
east edge and the control fabric on its north edge. Clocks, resets and scan
enter on the south edge. The ports and their function are given in the
Rectorite-PCA interface document. The figures below are from run R9 unless
stated.

The ports sit on the four edges as listed below.

.. table:: Pin sides

   ======  ============================================  ======================
   Edge    Ports                                         Layer
   ======  ============================================  ======================
   West    ``chC_smp_*``, ``smp_clk``, ``smp_rst_n``     Metal3
   East    ``res_*``, between the bank stack and the     Metal3
           north end
   North   ``axi_*``, ``cfg_rst_n``, east of the         Metal2
           partition column
   South   ``core_clk``, ``cfg_clk``, ``scan_clk``,      Metal2
           ``core_rst_n``, ``scan_*``, east of the
           partition column
   ======  ============================================  ======================

Each sample pin stands at the height of the partition pin that it feeds,
so the capture block's wires can run straight across the west edge. Signal
wires use Metal2 to Metal5. TopMetal1 and TopMetal2 carry the block's
supply grid over its whole area, so chip wires must not cross the block.

2. Clocks
=========

``core_clk`` comes from the chip clock. ``cfg_clk`` is ``core_clk`` divided
by two in the chip clock block, with rising edges aligned at the block's
ports. ``smp_clk`` comes from the capture block with its sample data, and
``scan_clk`` from the tester. Every ``core_clk`` and ``cfg_clk`` port budget
counts from the mean arrival of the clock at the block's own registers, so
the neighbouring blocks' registers must be clocked with the same insertion
delay from the chip clock. The mean arrivals are given in the interface
document, section 7, per corner. The sample budgets count from the
``smp_clk`` port, because no ``smp_clk`` register lies in the top itself.

3. Resets
=========

Each domain has its own active-low reset, which may be asserted and
released without regard to any clock, and must be held low for at least 16
cycles of its own clock with ``core_clk`` and ``cfg_clk`` running.
``core_rst_n`` and ``smp_rst_n`` low together reset the block at once, as
at power-up. The order of release is free. The effect of each reset alone
and the cycles after release are given in the interface document, section
2.2.

4. Power
========

The block has one supply pair, VDD and VSS at 1.2 V. Its supply pins are
horizontal TopMetal2 straps, 4 um wide on a 75.6 um pitch, that run from
the west to the east die edge. The chip's grid must join every strap at
both ends, which is the feed that the block's static drop was judged with.
The straps feed TopMetal1 stripes and, through them, the partitions'
TopMetal1 supply pins. The testbench's workload draws 63.2 mW at the
typical corner, of which the four partitions take 49.8 mW and the twelve
SRAMs' accesses are included. With that feed the worst static drop in the
top is 0.29% of the supply, and the top's drop at a partition plus the
partition's own drop is at most 0.15% per rail, against the 3% that the
block may use. The rest of the chip's IR budget is left to the chip's
grid. These figures rest on the typical corner and the testbench's
activity, and are estimates for other workloads.

5. Placement
============

No cell of the chip may be placed inside the block's outline. A chip wire
that passes the block's edges on Metal2 to Metal5 must keep the kit's
spacing to the block's pins, which stand 0.72 um deep at the edge. The
block needs no keep-out beyond its outline.

6. Test
=======

For scan, ``scan_mode`` is held high, which selects ``scan_clk`` for every
register and bypasses the reset synchronizers, and ``scan_en`` selects
shift. The block has 30 chains. Chains 0 to 23 belong to the partitions
(five ``core_clk`` chains and one ``smp_clk`` chain each, of 542 and 318
flip-flops at most), chains 24 to 28 are the top's ``core_clk`` chains of
682 flip-flops, and chain 29 its ``cfg_clk`` chain of 131. In functional
operation ``scan_mode`` and ``scan_en`` must be held low. The SRAMs'
built-in self-test is not used: each SRAM wrapper ties ``A_BIST_EN`` low and
``A_DLY`` high, and the SRAMs are disabled while ``scan_mode`` is high. The
latch arrays and SRAMs are not in the chains.

7. Views
========

``make handoff`` writes, for each level, the GDS, the final netlist, the
DEF, the SPEF of the flat top, and the SDC of both modes (``func`` and
``shift``), and for the partition its LEF and its Liberty views at the slow,
typical and fast corners. The Liberty views are timing models written from
the routed partition, one corner per session. The static drop and power
figures rest on the typical corner alone and are estimates.
