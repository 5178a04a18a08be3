.. ===========================================================================
.. r17_r19_release_1_2.rst : sign-off and release bars of release 1.2
.. ===========================================================================

==========================================================
R17 to R19: sign-off and release bars, release 1.2
==========================================================

1. Integration
==============

Release 1.2 adds four testbench phases, spare cells at both levels, the
interface figures of the integration notes and the ECO scripts to release
1.1, and keeps its function and every cycle that a port shows. Putting the
parts together on 8 threads showed three faults that none of them had
shown alone. The table below gives the top after each fix.

.. table:: The top on the way to release 1.2 (8 threads)

   ==============================================  ==========  ===========  ===============
   Build                                           Hold cells  Flat hold,   Global route
                                                   (share)     fast         overflow
   ==============================================  ==========  ===========  ===============
   Spares, channel mouths and phase uncertainty    2.26%                    2 tracks
   (commit ``ce9ba88``)
   Same without the inter-clock uncertainty        1.72%                    2 tracks
   Hold repaired only after global routing         1.73%                    5 tracks
   Partition scan and reset pins on the east       1.62%       -0.006 ns    0
   edge (``b10107b``)
   Hold repaired without margin after the tree     1.97%       +0.011 ns    0
   (``4cd8cd5``)
   ==============================================  ==========  ===========  ===============

Hold cells. The top's repair after the tree padded on placement parasitics
with its margin of 0.08 ns, and the inter-clock uncertainty between
``cfg_clk`` and ``core_clk`` added about 80 endpoints to the 735 that it
found. Routed, the padded paths came out far over their margin: an AXI
write-address input held 0.36 ns of hold cells and kept 0.363 ns of slack
in ``func`` and 0.348 ns in ``shift``. Repaired only after global routing,
the top needed 1.73%, but a scan path from a spare flip-flop into the
accumulator's gated clock then missed hold by 6 ps in flat timing, since
the spare flip-flops were kept from repair before that step. The top now
repairs hold without margin after the tree and with its margin after
global routing, and keeps its spare flip-flops from then on.

Overflow. The taller partitions moved the channels against the gcell grid,
and the mouth between ``u_channel2`` and ``u_channel3`` overflowed by two
tracks (run R16, section 7). The partition's scan ports, ``scan_en``,
``scan_mode`` and ``core_rst_n`` stood on its south edge, so all their
top wires ran along the channels. In the east edge's corridor they need no
channel, and global routing ends with no overflow.

Port repeaters. With the scan pins on the east edge, repair left the
2.6 mm wire from ``u_channel0``'s ``scan_out[2]`` to its south port on one
buffer. Run R17 (commit ``a37f4de``) gave SIGNOFF PASS at the partition,
29 checks, but the top missed setup by 0.061 ns on that output at the slow
corner, with a slew of 3.9 ns at the port. The run was stopped in the
top's DRC. Every output port whose driver stands over 1000 um away now
gets a repeater at the middle of its wire (16 scan outputs, commit
``ea27d0f``).

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  slack        47 of 48 items passed, 229 s
         fail output_setup/func/slow_1p08V_125C: -0.060897 ns (at least 0),
         u_channel0/scan_out[2] to scan_out[2]; 1 of 132 endpoints miss

2. R18: whole sign-off
======================

Run R18 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``9c26995`` (flow of ``ea27d0f``) with an empty
build folder, alone on the machine. It took 87 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 2620 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS

.. table:: Main figures of R18

   ===================================  ===============  ===========  ===========
   Figure                               ``pca_channel``  ``pca_top``  R14
   ===================================  ===============  ===========  ===========
   Die                                  1.5119 mm2       8.2245 mm2   8.1622 mm2
   Utilization without spares           62.2%            60.3%        62.8 / 60.5
   Utilization with spares              62.6%            60.6%
   Worst setup slack, all corners       0.000 ns         0.000 ns     0.000 ns
   Worst hold slack, all corners        0.093 ns         0.044 ns     0.091 / 0.066
   Flat hold, worst (fast)                               0.011 ns     0.031 ns
   Hold buffers, share                  0.45%            1.97%        0.45 / 1.87%
   Static IR drop, worst rail           0.065%           0.23%        0.077 / 0.25%
   Power, typical, workload             12.70 mW         64.41 mW     12.21 / 61.64
   Mutants caught, all and control      87%, 95%         87%, 90%     90/90, 87/85
   Bench runs, twelve                   39.5 s           39.7 s       20.2 / 20.6 s
   ===================================  ===============  ===========  ===========

Every project measurement passed: ``core_clk`` insertion 3.348 ns, skew
0.313 ns flat, partition clock pins within 0.031 ns, CT offsets 0.625 to
0.708 ns and ACC offsets 0.566 to 0.708 ns, channels 11.34 um, latency
88 cycles, and the interface figures of the integration notes (phase
tolerance at the fast corner 0.358 ns late and 0.387 ns early). The top's
global route ended with no overflow. The bench's twelve runs took 39.5 and
39.7 s, just under their 40 s.

3. Not run
==========

The release bars (R19), ``make handoff HANDOFF_RUN=R18``, ``make
skew-report``, CI on a clean clone and the ECO rehearsal on R18's
databases (R20) were not run, so release 1.2 is not released. Scan shift
of every chain passed on the same commit's flow before the fix of section
1 (6 of 6 and 30 of 30), and not on R18's netlists. The ECO record R20
describes the rehearsal on a development partition with the flow's spares.
