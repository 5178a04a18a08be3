.. ===========================================================================
.. r20_eco_rehearsal.rst : ECO scripts rehearsed on the routed partition
.. ===========================================================================

=====================================
ECO rehearsal on the routed partition
=====================================

1. Run
======

The rehearsal patch (``eco/rehearsal.patch``) adds one register and two
gates to ``u_peak``. ``make eco-rehearsal`` copied the RTL to
``build/eco/rtl``, applied the patch, synthesized the copy with the
project's synthesis script, derived the change from the two netlists and
routed it on spare cells of a routed partition. Sign-off then judged the
result with ``signoff/pca_channel_eco.toml``.

The flow's own spare cells were not yet in a routed partition, so the
rehearsal started from run R14's routed partition with eight spare groups
added at fixed points of the core (12 cells each: a scan flip-flop with
reset on a ``core_clk`` leaf, two NAND2, two NOR2, two inverters, a MUX2,
an AND-OR, a buffer and a tie pair). That start database is not built by
the project's files, so the rehearsal must be repeated on the release's
own partition with ``make eco-rehearsal-signoff``. The commands were these,
on 3 threads:

.. code-block:: text

   make eco-rehearsal ECO_BASE=START ECO_TOP=RELEASED_TOP
   make eco-rehearsal-signoff ECO_BASE=START ECO_TOP=RELEASED_TOP \
     ECO_SIGNOFF_FLAGS="--only lock,design,bench,structure,equiv,rtl,frozen,..."

Synthesis of the patched copy took 8 s. The change stage found one new
register and one moved pin among 7,297 registers. Synthesis had rebuilt
logic far from the patch too (the corner-turn read multiplexer, for one),
so nets are matched by their values under 4,096 random patterns at
registers and ports rather than by their gates. A D pin whose new function
is its old net gated by a new register's output takes two gates. The whole
ECO stage, final report and GDS merge took about a minute.

2. First attempt: hold into the moved pin
=========================================

The first routed change passed frozen, equivalence, RTL, routing, DRC and
LVS, and missed hold on the one path that it made, in both modes at every
corner.

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 115 s
     fail hold/func/fast_1p32V_m40C: -0.076816 ns (at least 0),
       spare_g1_sdfrbpq_0/Q to u_peak.done_q$_DFF_PN0_/D

The spare flip-flop hangs on its own leaf of the ``core_clk`` tree, which
arrives at 0.44 ns at the fast corner, while ``u_peak.done_q`` is clocked at
0.82 ns. The new path is a single NOR2, so it is 0.09 ns short at the fast
corner by placement estimates. The ECO stage now times every pin that the
change drives after reconnection and chains the nearest free spare buffers,
or multiplexers with their select tied low, behind the new register until
hold keeps 0.05 ns by estimates. On the rehearsal that took a MUX2 and a
buffer of the same group and a buffer of the next group, 420 um away,
because the rehearsal's groups are far apart.

.. table:: Hold into ``u_peak.done_q``, fast corner

   ========================  =========  ================
   Figure                    First      Second
   ========================  =========  ================
   Spare cells used          3          6
   Nets rerouted             8          12
   Hold, placement estimate  -0.092 ns  0.431 ns
   Hold at sign-off          -0.077 ns  0.092 ns or more
   ========================  =========  ================

The tie net that lost its only load keeps its cell. Removing the net
(first try) made sign-off count the tie cell as removed (``cells_removed:
1``), which the ECO's own target fails.

3. Results
==========

The second attempt passed every check that the partition's ECO run held,
with the ECO's own targets met: no cell added, removed, resized or moved.
Slack passed in both modes at all three corners, and the worst hold of the
partition is 0.092 ns in shift mode at the fast corner, against 0.091 ns
in run R14, and lies on another path. The
bench passed on the patched RTL, so the patch changes nothing at the
ports. Sign-off counts 13 rerouted nets, one more than the ECO stage
touched, which was not looked into.

The top was judged with its layout of run R14, its GDS merged again with
the changed partition, and the changed partition's views. Its slack,
clocks, LVS and routing passed, and its worst hold stayed at 0.066 ns, as in
run R14. Its DRC ran last, on its own, and passed in 25 minutes with the
partition as a black box that the partition's run had passed. ``make eco-rehearsal-measure`` passed every measurement but the
skew of ``core_clk``.

.. code-block:: text

   MEASURE FAIL  core_clk skew, pca_channel registers    0.756 ns   limit 0.600 ns (6987 registers)
   MEASURE FAIL  core_clk skew, flat registers           0.765 ns   limit 0.600 ns (32588 registers)
   MEASURE PASS  arrival spread, u_channel*/core_clk     0.010 ns   limit 0.150 ns
   MEASURE PASS  scan_clk hold slack, flat shift fast    0.031 ns   limit at least 0.000 ns

The skew comes from the start database and not from the change. Its spare
flip-flops were hung on existing leaves after the tree was built, and the
same measurement reads 0.756 ns on it before the ECO, against 0.193 ns on
run R14's partition. The flow's spare flip-flops are clocked before the
tree is built, so that the tree builder balances them.

The checks below were not run, for time: at the partition coverage,
mutants, gate simulation, size, crossings, macros, grid, power, IR drop
and the timing constraint checks, and at the top bench, mutants, gate
simulation, equivalence, RTL, crossings, power, IR drop and levels. The top's
levels check needs a whole run of the partition's ECO configuration. The
rehearsal is to be repeated on the release's own partition with its spare
cells, where the start database is built by the project's files.

4. Repeat on the partition with the flow's spare cells
======================================================

The partition routed with the spare-cell stage that release 1.2 adds (36
groups, the stage then still uncommitted) became ready near the end, and
the same patch was applied to it with ``ECO=build/eco_spare``. The spare
tie nets there are ``dont_touch``, so the ECO stage now releases each net
that it reconnects and holds it again afterwards. The change took the
flip-flop, an inverter and a NOR2 of group 12. The tree builder had
balanced that flip-flop, so hold read 0.232 ns by estimate and no delay was
needed.

.. table:: Partition with the flow's spare cells

   ================================  ============================
   Figure                            Value
   ================================  ============================
   Spare cells used                  3
   Nets rerouted (sign-off)          8
   Cells added, removed, moved       0, 0, 0
   Worst hold, partition             0.098 ns
   Worst setup, partition            0.000 ns
   Checks passed                     lock, structure, equiv,
                                     frozen, routing, antenna,
                                     LVS, corners, parasitics,
                                     slack (42 of 42)
   ================================  ============================

Its goals check failed only on the two limits-file goals that need the
bench and placement checks, which this short run left out, while the three
ECO targets passed. DRC, the RTL check and the top were not run on it.

5. Figures and verdicts
=======================

.. Generated by flow/eco_record.py from the ECO's reports and sign-off runs, do not edit.

Spare cells and nets
--------------------

The change took 6 spare cells and rerouted 12 nets.

.. table:: Spare cells used

   ======================  =======  ======  ======  ===========================================
   Cell                    Kind     x (um)  y (um)  Use
   ======================  =======  ======  ======  ===========================================
   ``spare_g1_sdfrbpq_0``  sdfrbpq  624.24  221.13  register u_peak.done_hold_q$_DFF_PN0_
   ``spare_g1_inv_5``      inv      662.16  228.69  gate0 of u_peak.done_q$_DFF_PN0_/D
   ``spare_g1_nor2_4``     nor2     655.68  224.91  gate1 of u_peak.done_q$_DFF_PN0_/D
   ``spare_g1_mux2_7``     mux2     663.84  221.13  hold delay before u_peak.done_q$_DFF_PN0_/D
   ``spare_g1_buf_9``      buf      669.60  228.69  hold delay before u_peak.done_q$_DFF_PN0_/D
   ``spare_g5_buf_9``      buf      668.16  648.27  hold delay before u_peak.done_q$_DFF_PN0_/D
   ======================  =======  ======  ======  ===========================================

.. table:: Nets rerouted

   ============================  ========================
   Net                           Pins
   ============================  ========================
   ``_0615_``                    5 pins
   ``eco_spare_g1_buf_9_X``      2 pins
   ``eco_spare_g1_inv_5_Y``      2 pins
   ``eco_spare_g1_mux2_7_X``     2 pins
   ``eco_spare_g1_nor2_4_Y``     2 pins
   ``eco_spare_g1_sdfrbpq_0_Q``  2 pins
   ``eco_spare_g5_buf_9_X``      2 pins
   ``net6243``                   8 pins
   ``spare_g1_lo``               15 pins
   ``spare_g5_lo``               20 pins
   ``u_peak._1190_``             5 pins
   ``spare_g1_hi``               no load left, not routed
   ============================  ========================

Worst hold of the change, placement estimate: 0.431 ns at u_peak.done_q$_DFF_PN0_/D.

Partition
---------

The partition's ECO run ended PARTIAL. Checks left out of it: coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, sdc, constrained, exceptions, rebuilt, levels, faults, record.

.. table:: Verdicts of the partition's ECO run

   ==========  =======  ==============
   Check       Verdict  Items
   ==========  =======  ==============
   lock        PASS     1 of 1 items
   design      PASS     14 of 14 items
   bench       PASS     16 of 16 items
   equiv       PASS     6 of 6 items
   rtl         PASS     7 of 7 items
   structure   PASS     7 of 7 items
   frozen      PASS     5 of 5 items
   placement   PASS     3 of 3 items
   routing     PASS     6 of 6 items
   antenna     PASS     1 of 1 items
   drc         PASS     3 of 3 items
   lvs         PASS     10 of 10 items
   corners     PASS     12 of 12 items
   parasitics  PASS     3 of 3 items
   slack       PASS     42 of 42 items
   clocks      PASS     13 of 13 items
   electrical  PASS     19 of 19 items
   goals       PASS     5 of 5 items
   ==========  =======  ==============

.. table:: Frozen figures

   =============  =====
   Figure         Value
   =============  =====
   cells_added    0
   cells_removed  0
   cells_resized  0
   cells_moved    0
   nets_rerouted  13
   =============  =====

Top, run 1
----------

The top's pca_top_eco run ended PARTIAL. Checks left out of it: design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, power, ir, drc, exceptions, rebuilt, levels, goals, faults, record.

.. table:: Verdicts of the top's pca_top_eco run

   ===========  =======  ==============
   Check        Verdict  Items
   ===========  =======  ==============
   lock         PASS     1 of 1 items
   structure    PASS     7 of 7 items
   placement    PASS     3 of 3 items
   macros       PASS     11 of 11 items
   grid         PASS     7 of 7 items
   routing      PASS     6 of 6 items
   antenna      PASS     1 of 1 items
   lvs          PASS     11 of 11 items
   corners      PASS     12 of 12 items
   parasitics   PASS     3 of 3 items
   slack        PASS     48 of 48 items
   clocks       PASS     13 of 13 items
   electrical   PASS     19 of 19 items
   sdc          PASS     23 of 23 items
   constrained  PASS     19 of 19 items
   ===========  =======  ==============

Top, run 2
----------

The top's pca_top_eco_drc run ended PARTIAL. Checks left out of it: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record.

.. table:: Verdicts of the top's pca_top_eco_drc run

   =====  =======  ============
   Check  Verdict  Items
   =====  =======  ============
   drc    PASS     3 of 3 items
   =====  =======  ============

Measurements
------------

The project's measurements with the changed partition gave these lines.

.. code-block:: text

   MEASURE PASS  core_clk setup slack, flat func fast                     0.000 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk hold slack, flat func fast                      0.045 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk setup slack, flat func fast                      4.871 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk hold slack, flat func fast                       0.144 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk setup slack, flat func fast                      3.112 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk hold slack, flat func fast                       0.101 ns   limit at least 0.000 ns
   MEASURE PASSED flat func fast: 6 items, 0 failed
   MEASURE PASS  core_clk setup slack, flat func slow                     0.000 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk hold slack, flat func slow                      0.221 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk setup slack, flat func slow                      1.445 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk hold slack, flat func slow                       0.440 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk setup slack, flat func slow                      1.054 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk hold slack, flat func slow                       0.380 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk insertion delay, port to any register           3.276 ns   limit 5.100 ns
   MEASURE FAIL  core_clk skew, flat registers                            0.765 ns   limit 0.600 ns (32588 registers)
   MEASURE PASS  cfg_clk skew, flat registers                             0.028 ns   limit 0.600 ns (131 registers)
   MEASURE PASS  smp_clk skew, flat registers                             0.049 ns   limit 0.600 ns (1272 registers)
   MEASURE FAILED flat func slow: 10 items, 1 failed
   MEASURE PASS  scan_clk setup slack, flat shift fast                    0.000 ns   limit at least 0.000 ns
   MEASURE PASS  scan_clk hold slack, flat shift fast                     0.031 ns   limit at least 0.000 ns
   MEASURE PASSED flat shift fast: 2 items, 0 failed
   MEASURE PASS  scan_clk setup slack, flat shift slow                    0.000 ns   limit at least 0.000 ns
   MEASURE PASS  scan_clk hold slack, flat shift slow                     0.196 ns   limit at least 0.000 ns
   MEASURE PASSED flat shift slow: 2 items, 0 failed
   MEASURE PASS  hold buffer area, pca_channel                              0.45 %   limit 2.0 % (189 cells, 2705.3 of 601392.0 um2)
   MEASURE PASS  utilization, pca_channel                                   62.9 %   limit at least 62 % (cells 0.6014, macros 0.3189, free core 1.4635 mm2)
   MEASURE PASSED pca_channel area: 2 items, 0 failed
   MEASURE PASS  core_clk insertion delay, pca_channel tree               1.857 ns   limit 5.100 ns
   MEASURE FAIL  core_clk skew, pca_channel registers                     0.756 ns   limit 0.600 ns (6987 registers)
   MEASURE PASS  smp_clk skew, pca_channel registers                      0.048 ns   limit 0.600 ns (318 registers)
   MEASURE PASS  CT offset u_corner_turn.g_bank[0].u_bank.u_sram.u_macro/A_CLK     0.720 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[1].u_bank.u_sram.u_macro/A_CLK     0.651 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[2].u_bank.u_sram.u_macro/A_CLK     0.714 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[3].u_bank.u_sram.u_macro/A_CLK     0.646 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE FAILED pca_channel clocks: 7 items, 1 failed
   MEASURE PASS  flip-flop setup slack, pca_channel func                  0.332 ns   limit at least 0.000 ns, at u_interp.level_q[0][17]$_DFF_PN0_/D
   MEASURE PASS  SRAM setup slack, pca_channel func                       4.196 ns   limit at least 0.000 ns, at u_corner_turn.g_bank[0].u_bank.u_sram.u_macro/A_MEN
   MEASURE PASS  latch borrow, pca_channel func                           1.564 ns   limit 3.600 ns, 40.7% of the 3.846 ns open phase, core_clk at u_window.g_buffer[1].u_buffer.word_q[14][27]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_channel func                  0.996 ns   limit at least 0.000 ns, 4986 of 4986 latches borrow, to u_reference.update_new_q[29]$_DFFE_PN0P_/D
   MEASURE PASSED pca_channel func margins: 4 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_channel shift                27.987 ns   limit at least 0.000 ns, at u_capture.u_fifo.entry_q[1][13]$_DFFE_PN0P_/SCD
   MEASURE PASS  SRAM setup slack, pca_channel shift                      no check   limit A_MEN held at 0 on all 4 macros
   MEASURE PASS  latch borrow, pca_channel shift                          1.565 ns   limit 19.754 ns, 7.8% of the 20.000 ns open phase, scan_clk at u_window.g_buffer[1].u_buffer.word_q[14][27]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_channel shift                33.304 ns   limit at least 0.000 ns, 4986 of 4986 latches borrow, to u_reference.update_new_q[29]$_DFFE_PN0P_/D
   MEASURE PASSED pca_channel shift margins: 4 items, 0 failed
   MEASURE PASS  hold buffer area, pca_top                                  1.87 %   limit 2.0 % (814 cells, 10037.3 of 535895.7 um2)
   MEASURE PASS  utilization, pca_top                                       60.5 %   limit at least 60 % (cells 0.5359, macros 0.6378, free core 1.9386 mm2)
   MEASURE PASS  channel between u_channel2 and u_channel3                11.34 um   limit 40.0 um
   MEASURE PASS  channel between u_channel1 and u_channel2                11.34 um   limit 40.0 um
   MEASURE PASS  channel between u_channel0 and u_channel1                11.34 um   limit 40.0 um
   MEASURE PASSED pca_top area: 5 items, 0 failed
   MEASURE PASS  core_clk insertion delay, pca_top tree                   3.245 ns   limit 5.100 ns
   MEASURE PASS  core_clk skew, pca_top registers                         0.222 ns   limit 0.600 ns (4640 registers)
   MEASURE PASS  cfg_clk skew, pca_top registers                          0.026 ns   limit 0.600 ns (131 registers)
   MEASURE PASS  ACC offset u_accum.g_bank[0].u_bank.u_sram.u_macro/A_CLK     0.686 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[1].u_bank.u_sram.u_macro/A_CLK     0.696 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[2].u_bank.u_sram.u_macro/A_CLK     0.666 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[3].u_bank.u_sram.u_macro/A_CLK     0.676 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[4].u_bank.u_sram.u_macro/A_CLK     0.675 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[5].u_bank.u_sram.u_macro/A_CLK     0.683 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[6].u_bank.u_sram.u_macro/A_CLK     0.706 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[7].u_bank.u_sram.u_macro/A_CLK     0.611 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  arrival spread, u_channel*/core_clk                      0.010 ns   limit 0.150 ns
   MEASURE PASSED pca_top clocks: 12 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_top func                      0.253 ns   limit at least 0.000 ns, at u_power.square_re[41]$_DFF_PN0_/D
   MEASURE PASS  partition pin setup slack, pca_top func                  1.036 ns   limit at least 0.000 ns, at u_channel0/scan_in[1]
   MEASURE PASS  SRAM setup slack, pca_top func                           1.072 ns   limit at least 0.000 ns, at u_accum.g_bank[7].u_bank.u_sram.u_macro/A_MEN
   MEASURE PASS  latch borrow, pca_top func                               1.159 ns   limit 3.549 ns, 30.1% of the 3.846 ns open phase, core_clk at u_fft.u_stage1.u_delay.g_latch.u_array.word_q[25][32]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_top func                      0.724 ns   limit at least 0.000 ns, 1734 of 1734 latches borrow, to u_fft.u_stage2.u_delay.g_latch.u_array.g_wdata.wdata_q[17]$_DFF_PN0_/D
   MEASURE PASSED pca_top func margins: 5 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_top shift                    25.789 ns   limit at least 0.000 ns, at u_axi_regs.core_released$_DFF_PN0_/D
   MEASURE PASS  partition pin setup slack, pca_top shift                27.715 ns   limit at least 0.000 ns, at u_channel0/scan_in[5]
   MEASURE PASS  SRAM setup slack, pca_top shift                          no check   limit A_MEN held at 0 on all 8 macros
   MEASURE PASS  latch borrow, pca_top shift                              1.159 ns   limit 19.723 ns, 5.8% of the 20.000 ns open phase, scan_clk at u_fft.u_stage1.u_delay.g_latch.u_array.word_q[25][32]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_top shift                    32.978 ns   limit at least 0.000 ns, 1734 of 1734 latches borrow, to u_fft.u_stage2.u_delay.g_latch.u_array.g_wdata.wdata_q[17]$_DFF_PN0_/D
   MEASURE PASSED pca_top shift margins: 5 items, 0 failed
