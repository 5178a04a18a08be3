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

3. R19: rebuild, release bars and hand-off
==========================================

The databases of R18 were not kept, so run R19 built them again with the
same command from a clean clone of commit ``42ef9e9``, which adds only
documents to R18's commit. It took 77 minutes and exited 0, and
``runs/signoff.csv`` came out unchanged, so every recorded figure of R18
repeats. The ECO's first sign-off shared the machine with the top's part
of the run. The partition's mutants caught 90% (27 of 30) against 87% in
R18, and every other figure of section 2 came out the same.

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS

The release bars then ran on R19's databases, each level on 4 threads.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2720 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2267 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

On the same databases ``make handoff HANDOFF_RUN=R19`` wrote 11 files
and a manifest for each level (398 MB) and read every view back, ``make
skew-report SKEW_RUN=R19`` wrote the offsets and hold cost of the clock
structure document, and the shift simulation passed every chain (6 of 6
and 30 of 30) with the four-state check after reset (28 of 28).

4. CI and the routed check
==========================

The first CI run on the release 1.2 candidate failed its four routed
checks. The project's check that every buffer drives a load counted the
144 unused spare buffers and inverters of each level, and the top's
router report holds three Metal3 spacing markers, one at the
``scan_in[0]`` pin of ``u_channel0``, ``u_channel1`` and ``u_channel3``.

.. code-block:: text

   FAIL   buffers driving a load             144 without a load, such as spare_00_inv_0
   FAIL   unlisted miss pca_top/routed/router_markers: router markers 3

The check now counts cells named ``spare_*`` apart, and ``make
probe-routed-check`` disconnects the first other buffer of the routed
partition and requires the check to fail on it. On R19's partition it
reported ``1 without a load, such as _0910_``. Each marker lies between
the top's wire into the pin and the partition's own Metal3 wire out of the
same pin, 0.03 um apart. The partition's abstract gives that wire as an
obstruction without its net, so the router sees two nets. In the merged
GDS both shapes are the pin's net, and sign-off DRC of the top passed in
R18 and R19. The markers stand in ``signoff/pending`` (review finding
RF-18).

CI then passed on a clean clone of commit ``3ab4ae9`` in an empty
``HOME`` with an empty build folder, in 26 min 21 s. That commit is
release 1.2.

.. code-block:: text

   route                        pass       2:08
   routed-slow-pca_channel      pass       0:02
   routed-slow-pca_top          pass       0:03
   routed-fast-pca_channel      pass       0:02
   routed-fast-pca_top          pass       0:03
   mutants-pca_top              pass      12:42
   total                                  26:21

   21 passed, 0 failed

The ECO rehearsal on R19's databases is run R20, with its own record.
