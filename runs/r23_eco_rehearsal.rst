.. ===========================================================================
.. r23_eco_rehearsal.rst : ECO scripts rehearsed on the filled partition
.. ===========================================================================

=============================================
R23: ECO rehearsal on the filled partition
=============================================

1. Run
======

Run R23 applied the rehearsal patch (``eco/rehearsal.patch``, one
register and two gates in ``u_peak``) to the routed and filled databases
of run R22, which are those of release 1.3, in the clone that built them
(commit ``df7b604``). The commands were those of run R20, with the
measurements after the top's sign-off and the record written here:

.. code-block:: text

   make eco-rehearsal NUM_CORES=3
   make eco-rehearsal-signoff ECO_SIGNOFF_FLAGS=--record NUM_CORES=8
   make eco-rehearsal-top ECO_SIGNOFF_FLAGS=--record NUM_CORES=8
   make eco-rehearsal-measure NUM_CORES=3
   make eco-rehearsal-record ECO_RECORD=runs/r23_eco_rehearsal.rst

The first attempt ran the ECO scripts of ``df7b604``. The partition's ECO
configuration failed DRC on the fill rules of Metal2 to Metal5, at places
far from the change.

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 2259 s
     fail rule/M2Fil.c: 59 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
          at (22.41, 714.60) in pca_channel, (22.37, 714.60) in pca_channel, ... and 56 more
     fail rule/M3Fil.c: 76 of ..., M4Fil.c: 64 of ..., M5Fil.c: 52 of ...

A comparison of the two DEFs showed 184 nets with new wires, clock nets
among them, where run R20 had changed only the 6 touched nets. With fill
in the database the detailed router found 131 violations in its second
iteration and rerouted nets across the partition, keeping only the metal
spacing from the fill and not the 0.42 um of the fill rules. The ECO stage
now sets the fill outside the cleared regions aside while the router
works and puts it back as it was (commit ``20d9bf7``), and it compares
each net's wire (length, size and extent) before and after routing and
fails if a net that the change does not touch has changed. A copy of the
stage that kept the fill in place failed that check:

.. code-block:: text

   eco: 6084 fill shapes cleared in 8 regions
   eco: 162 nets rerouted that the change does not touch, such as _0170_ _0328_ _0329_ _0608_ _0647_

The comparison reads a signature of each wire and not its shapes, so a
reroute that kept a wire's length, entry count and extent would pass it.
With the fix the router ended with no violation after its first
iteration, and the DEFs differ only in the 6 touched nets and the 2 new
ones. The rehearsal below is the second attempt, in the same clone with
the ECO stage of ``20d9bf7``.

The change took the same three cells of spare group 21 as in run R20, and
hold into the moved pin read 0.193 ns by placement estimate. Before the
touched nets were routed again, the ECO stage cleared the fill within
10 um of every pin and wire of those nets, 6,084 shapes in 8 regions.
After routing it put the other 293,597 shapes back and filled only those
regions again with the release's fill rules, removing 84 shapes that
landed in a keep-out. The fill outside
those regions stayed as released, and each layer's count moved by at
most 48 shapes.

.. code-block:: text

   Fill shapes cleared for rerouting: 6084 in 8 regions
   FILL removed from keep-out regions: 84

.. table:: Fill of the partition before and after the change

   ==========  ===============  ===============
   Layer       Release (R22)    After the ECO
   ==========  ===============  ===============
   Metal1      2,195            2,198
   Metal2      75,345           75,314
   Metal3      67,970           67,967
   Metal4      73,025           73,009
   Metal5      72,423           72,451
   TopMetal1   8,723            8,675
   ==========  ===============  ===============

The partition's ECO configuration gave SIGNOFF PASS with 30 checks,
``frozen`` among them, DRC with the fill rules included. Its worst hold
stayed at 0.093 ns and its setup at 0, as in run R22, and the mutants
caught 90%. The top's ECO configuration, with its released layout, its
GDS merged again with the changed partition and the changed partition's
views, gave SIGNOFF PASS with 30 checks (hold 0.036 ns, as in run R22),
its ``levels`` check reading the partition's ECO run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1784 s
   SIGNOFF PASS pca_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pca_top_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

The first ``make eco-rehearsal-measure`` failed its grid current items,
because the ECO build has no sign-off folder of its own.

.. code-block:: text

   MEASURE FAIL  grid current density, pca_channel: .../build/eco/measure/pca_channel/grid_em.shapes is missing

The check now reads the two ECO sign-off runs (commit ``6d662a0``), and
the measurements run after the top's. Every measurement then passed, the
grid current items included, with flat hold +0.014 ns at the fast corner
and ``core_clk`` skew 0.208 ns, as in run R22.

2. Figures and verdicts
=======================

.. Generated by flow/eco_record.py from the ECO's reports and sign-off runs, do not edit.

Spare cells and nets
--------------------

The change took 3 spare cells and rerouted 8 nets.

.. table:: Spare cells used

   ======================  =======  ======  ======  =====================================
   Cell                    Kind     x (um)  y (um)  Use
   ======================  =======  ======  ======  =====================================
   ``spare_21_sdfrbpq_0``  sdfrbpq  671.28  542.43  register u_peak.done_hold_q$_DFF_PN0_
   ``spare_21_inv_1``      inv      683.52  546.21  gate0 of u_peak.done_q$_DFF_PN0_/D
   ``spare_21_nor2_0``     nor2     685.44  546.21  gate1 of u_peak.done_q$_DFF_PN0_/D
   ======================  =======  ======  ======  =====================================

.. table:: Nets rerouted

   =========================  ========================
   Net                        Pins
   =========================  ========================
   ``_0615_``                 8 pins
   ``eco_spare_21_inv_1_Y``   2 pins
   ``eco_spare_21_nor2_0_Y``  2 pins
   ``net8524``                8 pins
   ``scan_chain1_312``        3 pins
   ``spare_21_low``           16 pins
   ``u_peak._1190_``          5 pins
   ``spare_21_high``          no load left, not routed
   =========================  ========================

Worst hold of the change, placement estimate: 0.193 ns at u_peak.done_q$_DFF_PN0_/D.

Partition
---------

The partition's ECO run ended PASS. Checks left out of it: none.

.. table:: Verdicts of the partition's ECO run

   ===========  =======  ==============
   Check        Verdict  Items
   ===========  =======  ==============
   lock         PASS     1 of 1 items
   design       PASS     14 of 14 items
   bench        PASS     16 of 16 items
   coverage     PASS     4 of 4 items
   mutants      PASS     2 of 2 items
   gatesim      PASS     24 of 24 items
   size         PASS     2 of 2 items
   equiv        PASS     6 of 6 items
   rtl          PASS     7 of 7 items
   structure    PASS     7 of 7 items
   crossings    PASS     7 of 7 items
   frozen       PASS     5 of 5 items
   placement    PASS     3 of 3 items
   macros       PASS     7 of 7 items
   grid         PASS     7 of 7 items
   routing      PASS     6 of 6 items
   antenna      PASS     1 of 1 items
   power        PASS     4 of 4 items
   ir           PASS     2 of 2 items
   drc          PASS     3 of 3 items
   lvs          PASS     10 of 10 items
   corners      PASS     12 of 12 items
   parasitics   PASS     3 of 3 items
   slack        PASS     42 of 42 items
   clocks       PASS     13 of 13 items
   electrical   PASS     19 of 19 items
   sdc          PASS     21 of 21 items
   constrained  PASS     19 of 19 items
   exceptions   PASS     3 of 3 items
   rebuilt      N/A      0 of 0 items
   levels       N/A      0 of 0 items
   goals        PASS     5 of 5 items
   faults       N/A      0 of 0 items
   record       N/A      0 of 0 items
   ===========  =======  ==============

.. table:: Frozen figures

   =============  =====
   Figure         Value
   =============  =====
   cells_added    0
   cells_removed  0
   cells_resized  0
   cells_moved    0
   nets_rerouted  9
   =============  =====

Top
---

The top's pca_top_eco run ended PASS. Checks left out of it: none.

.. table:: Verdicts of the top's pca_top_eco run

   ===========  =======  ==============
   Check        Verdict  Items
   ===========  =======  ==============
   lock         PASS     1 of 1 items
   design       PASS     14 of 14 items
   bench        PASS     18 of 18 items
   coverage     PASS     37 of 37 items
   mutants      PASS     2 of 2 items
   gatesim      PASS     24 of 24 items
   size         PASS     2 of 2 items
   equiv        PASS     6 of 6 items
   rtl          PASS     7 of 7 items
   structure    PASS     7 of 7 items
   crossings    PASS     5 of 5 items
   frozen       N/A      0 of 0 items
   placement    PASS     3 of 3 items
   macros       PASS     11 of 11 items
   grid         PASS     7 of 7 items
   routing      PASS     6 of 6 items
   antenna      PASS     1 of 1 items
   power        PASS     5 of 5 items
   ir           PASS     2 of 2 items
   drc          PASS     3 of 3 items
   lvs          PASS     11 of 11 items
   corners      PASS     12 of 12 items
   parasitics   PASS     3 of 3 items
   slack        PASS     48 of 48 items
   clocks       PASS     13 of 13 items
   electrical   PASS     19 of 19 items
   sdc          PASS     23 of 23 items
   constrained  PASS     19 of 19 items
   exceptions   PASS     3 of 3 items
   rebuilt      N/A      0 of 0 items
   levels       PASS     1 of 1 items
   goals        PASS     2 of 2 items
   faults       N/A      0 of 0 items
   record       N/A      0 of 0 items
   ===========  =======  ==============

Measurements
------------

The project's measurements with the changed partition gave these lines.

.. code-block:: text

   MEASURE PASS  core_clk setup slack, flat func fast                     0.000 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk hold slack, flat func fast                      0.014 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk setup slack, flat func fast                      4.651 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk hold slack, flat func fast                       0.130 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk setup slack, flat func fast                      3.035 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk hold slack, flat func fast                       0.095 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk insertion, u_channel0 registers, fast        0.645 0.698 0.752 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel1 registers, fast        0.644 0.697 0.751 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel2 registers, fast        0.640 0.692 0.746 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel3 registers, fast        0.638 0.690 0.744 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASSED flat func fast: 10 items, 0 failed
   MEASURE PASS  core_clk setup slack, flat func slow                     0.000 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk hold slack, flat func slow                      0.150 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk setup slack, flat func slow                      1.012 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk hold slack, flat func slow                       0.392 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk setup slack, flat func slow                      0.688 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk hold slack, flat func slow                       0.363 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk insertion delay, port to any register           3.325 ns   limit 5.100 ns
   MEASURE PASS  core_clk skew, flat registers                            0.208 ns   limit 0.600 ns (32727 registers)
   MEASURE PASS  cfg_clk skew, flat registers                             0.016 ns   limit 0.600 ns (132 registers)
   MEASURE PASS  smp_clk skew, flat registers                             0.034 ns   limit 0.600 ns (1280 registers)
   MEASURE PASS  smp_clk insertion, u_channel0 registers, slow        1.471 1.588 1.705 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel1 registers, slow        1.470 1.587 1.704 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel2 registers, slow        1.466 1.583 1.699 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel3 registers, slow        1.465 1.581 1.698 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASSED flat func slow: 14 items, 0 failed
   MEASURE PASS  core_clk setup slack, flat func typ                      0.000 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk hold slack, flat func typ                       0.070 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk setup slack, flat func typ                       3.380 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk hold slack, flat func typ                        0.225 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk setup slack, flat func typ                       2.157 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk hold slack, flat func typ                        0.187 ns   limit at least 0.000 ns
   MEASURE PASS  smp_clk insertion, u_channel0 registers, typ         0.947 1.023 1.100 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel1 registers, typ         0.946 1.022 1.098 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel2 registers, typ         0.941 1.017 1.093 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASS  smp_clk insertion, u_channel3 registers, typ         0.940 1.015 1.091 ns   limit earliest, mean, latest of 320, measured
   MEASURE PASSED flat func typ: 10 items, 0 failed
   MEASURE PASS  scan_clk setup slack, flat shift fast                    0.000 ns   limit at least 0.000 ns
   MEASURE PASS  scan_clk hold slack, flat shift fast                     0.014 ns   limit at least 0.000 ns
   MEASURE PASSED flat shift fast: 2 items, 0 failed
   MEASURE PASS  scan_clk setup slack, flat shift slow                    0.000 ns   limit at least 0.000 ns
   MEASURE PASS  scan_clk hold slack, flat shift slow                     0.150 ns   limit at least 0.000 ns
   MEASURE PASSED flat shift slow: 2 items, 0 failed
   MEASURE PASS  smp_clk trunk to u_channel0/smp_clk, fast            0.333 0.380 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel0 at smp_clk pin, fast     1.133 4.380 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel1/smp_clk, fast            0.332 0.379 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel1 at smp_clk pin, fast     1.132 4.379 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel2/smp_clk, fast            0.327 0.373 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel2 at smp_clk pin, fast     1.127 4.373 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel3/smp_clk, fast            0.326 0.372 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel3 at smp_clk pin, fast     1.126 4.372 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  cfg_clk to core_clk setup slack, fast                    5.940 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk to core_clk hold slack, fast                     0.226 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk setup slack, fast                    4.784 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk hold slack, fast                     0.246 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk phase error, late, fast                          0.396 ns   limit at least 0.150 ns
   MEASURE PASS  cfg_clk phase error, early, fast                         0.376 ns   limit at least 0.150 ns
   MEASURE PASSED interface fast: 14 items, 0 failed
   MEASURE PASS  smp_clk trunk to u_channel0/smp_clk, slow            0.752 0.854 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel0 at smp_clk pin, slow     1.552 4.854 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel1/smp_clk, slow            0.751 0.853 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel1 at smp_clk pin, slow     1.551 4.853 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel2/smp_clk, slow            0.747 0.848 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel2 at smp_clk pin, slow     1.547 4.848 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel3/smp_clk, slow            0.746 0.847 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel3 at smp_clk pin, slow     1.546 4.847 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  cfg_clk to core_clk setup slack, slow                    4.045 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk to core_clk hold slack, slow                     0.831 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk setup slack, slow                    1.010 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk hold slack, slow                     0.927 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk phase error, late, slow                          1.077 ns   limit at least 0.150 ns
   MEASURE PASS  cfg_clk phase error, early, slow                         0.981 ns   limit at least 0.150 ns
   MEASURE PASSED interface slow: 14 items, 0 failed
   MEASURE PASS  smp_clk trunk to u_channel0/smp_clk, typ             0.484 0.551 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel0 at smp_clk pin, typ      1.284 4.551 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel1/smp_clk, typ             0.483 0.550 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel1 at smp_clk pin, typ      1.283 4.550 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel2/smp_clk, typ             0.479 0.545 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel2 at smp_clk pin, typ      1.279 4.545 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  smp_clk trunk to u_channel3/smp_clk, typ             0.477 0.543 ns   limit early and late, measured
   MEASURE PASS  sample window of u_channel3 at smp_clk pin, typ      1.277 4.543 ns   limit 0.8 + T early, 4.0 + T late
   MEASURE PASS  cfg_clk to core_clk setup slack, typ                     5.257 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk to core_clk hold slack, typ                      0.428 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk setup slack, typ                     3.380 ns   limit at least 0.000 ns
   MEASURE PASS  core_clk to cfg_clk hold slack, typ                      0.495 ns   limit at least 0.000 ns
   MEASURE PASS  cfg_clk phase error, late, typ                           0.645 ns   limit at least 0.150 ns
   MEASURE PASS  cfg_clk phase error, early, typ                          0.578 ns   limit at least 0.150 ns
   MEASURE PASSED interface typ: 14 items, 0 failed
   MEASURE PASS  hold buffer area, pca_channel                              0.45 %   limit 2.0 % (202 cells, 2703.5 of 605940.7 um2)
   MEASURE PASS  utilization, pca_channel                                   62.2 %   limit at least 62 % (cells 0.5998, macros 0.3189, free core 1.4766 mm2, spares left out)
   MEASURE PASS  utilization with spares, pca_channel                       62.6 %   limit within 1 point (36 groups, 6139.9 um2, 1.01 % of cells)
   MEASURE PASSED pca_channel area: 3 items, 0 failed
   MEASURE PASS  core_clk insertion delay, pca_channel tree               1.784 ns   limit 5.100 ns
   MEASURE PASS  core_clk skew, pca_channel registers                     0.146 ns   limit 0.600 ns (7013 registers)
   MEASURE PASS  smp_clk skew, pca_channel registers                      0.025 ns   limit 0.600 ns (320 registers)
   MEASURE PASS  CT offset u_corner_turn.g_bank[0].u_bank.u_sram.u_macro/A_CLK     0.715 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[1].u_bank.u_sram.u_macro/A_CLK     0.647 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[2].u_bank.u_sram.u_macro/A_CLK     0.728 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  CT offset u_corner_turn.g_bank[3].u_bank.u_sram.u_macro/A_CLK     0.659 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASSED pca_channel clocks: 7 items, 0 failed
   MEASURE PASS  VDD Metal1 current density, pca_channel                     0.245   limit 1.000 (0.0440 mA in 0.270 um against 0.180 mA at (978.3700, 412.0200)-(978.5000, 412.6900))
   MEASURE PASS  VDD Via1 current density, pca_channel                       0.034   limit 1.000 (0.0335 mA in 5 cuts against 0.999 mA at (1417.4050, 457.3800)-(1417.4800, 457.3800))
   MEASURE PASS  VDD Via2 current density, pca_channel                       0.034   limit 1.000 (0.0335 mA in 5 cuts against 0.999 mA at (1417.4800, 457.3800)-(1417.4800, 457.3800))
   MEASURE PASS  VDD Via3 current density, pca_channel                       0.034   limit 1.000 (0.0335 mA in 5 cuts against 0.999 mA at (1417.4800, 457.3800)-(1417.4800, 457.3800))
   MEASURE PASS  VDD Metal4 current density, pca_channel                     0.001   limit 1.000 (0.0027 mA in 2.810 um against 2.809 mA at (1101.5150, 95.7600)-(1101.5150, 103.2300))
   MEASURE PASS  VDD Via4 current density, pca_channel                       0.034   limit 1.000 (0.0335 mA in 5 cuts against 0.999 mA at (1417.4800, 457.3800)-(1417.4800, 457.3800))
   MEASURE PASS  VDD Metal5 current density, pca_channel                     0.001   limit 1.000 (0.0019 mA in 2.000 um against 1.999 mA at (1115.0800, 683.1000)-(1122.6950, 683.1000))
   MEASURE PASS  VDD TopVia1 current density, pca_channel                    0.024   limit 1.000 (0.0335 mA in 2 cuts against 1.399 mA at (1417.4800, 457.3800)-(1417.4800, 455.0000))
   MEASURE PASS  VDD TopMetal1 current density, pca_channel                  0.005   limit 1.000 (0.0903 mA in 2.200 um against 16.491 mA at (888.2800, 515.9700)-(888.2800, 525.0000))
   MEASURE PASS  VSS Metal1 current density, pca_channel                     0.176   limit 1.000 (0.0318 mA in 0.260 um against 0.180 mA at (245.1500, 212.2000)-(245.3900, 211.6800))
   MEASURE PASS  VSS Via1 current density, pca_channel                       0.034   limit 1.000 (0.0340 mA in 5 cuts against 0.999 mA at (623.6350, 536.7600)-(623.6800, 536.7600))
   MEASURE PASS  VSS Via2 current density, pca_channel                       0.034   limit 1.000 (0.0340 mA in 5 cuts against 0.999 mA at (623.6800, 536.7600)-(623.6800, 536.7600))
   MEASURE PASS  VSS Via3 current density, pca_channel                       0.034   limit 1.000 (0.0340 mA in 5 cuts against 0.999 mA at (623.6800, 536.7600)-(623.6800, 536.7600))
   MEASURE PASS  VSS Metal4 current density, pca_channel                     0.001   limit 1.000 (0.0016 mA in 2.810 um against 2.809 mA at (1150.7950, 103.2300)-(1150.7950, 118.4400))
   MEASURE PASS  VSS Via4 current density, pca_channel                       0.034   limit 1.000 (0.0340 mA in 5 cuts against 0.999 mA at (623.6800, 536.7600)-(623.6800, 536.7600))
   MEASURE PASS  VSS Metal5 current density, pca_channel                     0.001   limit 1.000 (0.0013 mA in 2.000 um against 1.999 mA at (1530.8800, 766.2600)-(1533.1650, 766.2600))
   MEASURE PASS  VSS TopVia1 current density, pca_channel                    0.024   limit 1.000 (0.0340 mA in 2 cuts against 1.399 mA at (623.6800, 536.7600)-(623.6800, 535.0000))
   MEASURE PASS  VSS TopMetal1 current density, pca_channel                  0.006   limit 1.000 (0.0953 mA in 2.200 um against 16.491 mA at (623.6800, 527.3100)-(623.6800, 535.0000))
   MEASURE PASSED pca_channel grid current density: 18 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_channel func                  0.095 ns   limit at least 0.000 ns, at u_correlator.g_lane[1].u_lane.acc_re_q[21]$_DFF_PN0_/D
   MEASURE PASS  SRAM setup slack, pca_channel func                       4.191 ns   limit at least 0.000 ns, at u_corner_turn.g_bank[2].u_bank.u_sram.u_macro/A_MEN
   MEASURE PASS  latch borrow, pca_channel func                           1.738 ns   limit 3.569 ns, 45.2% of the 3.846 ns open phase, core_clk at u_window.g_buffer[1].u_buffer.word_q[4][16]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_channel func                  0.761 ns   limit at least 0.000 ns, 4986 of 4986 latches borrow, to u_reference.update_new_q[30]$_DFFE_PN0P_/D
   MEASURE PASSED pca_channel func margins: 4 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_channel shift                27.554 ns   limit at least 0.000 ns, at u_fifo_read_reset.chain[0]$_DFF_PN0_/D
   MEASURE PASS  SRAM setup slack, pca_channel shift                      no check   limit A_MEN held at 0 on all 4 macros
   MEASURE PASS  latch borrow, pca_channel shift                          1.738 ns   limit 19.723 ns, 8.7% of the 20.000 ns open phase, scan_clk at u_window.g_buffer[1].u_buffer.word_q[4][16]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_channel shift                33.069 ns   limit at least 0.000 ns, 4986 of 4986 latches borrow, to u_reference.update_new_q[30]$_DFFE_PN0P_/D
   MEASURE PASSED pca_channel shift margins: 4 items, 0 failed
   MEASURE PASS  hold buffer area, pca_top                                  2.00 %   limit 2.0 % (936 cells, 11011.6 of 551361.7 um2)
   MEASURE PASS  utilization, pca_top                                       60.8 %   limit at least 60 % (cells 0.5452, macros 0.6378, free core 1.9470 mm2, spares left out)
   MEASURE PASS  utilization with spares, pca_top                           61.1 %   limit within 1 point (36 groups, 6139.9 um2, 1.11 % of cells)
   MEASURE PASS  channel between u_channel2 and u_channel3                11.34 um   limit 40.0 um
   MEASURE PASS  channel between u_channel1 and u_channel2                11.34 um   limit 40.0 um
   MEASURE PASS  channel between u_channel0 and u_channel1                11.34 um   limit 40.0 um
   MEASURE PASSED pca_top area: 6 items, 0 failed
   MEASURE PASS  core_clk insertion delay, pca_top tree                   3.333 ns   limit 5.100 ns
   MEASURE PASS  core_clk skew, pca_top registers                         0.186 ns   limit 0.600 ns (4675 registers)
   MEASURE PASS  cfg_clk skew, pca_top registers                          0.016 ns   limit 0.600 ns (132 registers)
   MEASURE PASS  ACC offset u_accum.g_bank[0].u_bank.u_sram.u_macro/A_CLK     0.802 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[1].u_bank.u_sram.u_macro/A_CLK     0.798 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[2].u_bank.u_sram.u_macro/A_CLK     0.792 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[3].u_bank.u_sram.u_macro/A_CLK     0.780 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[4].u_bank.u_sram.u_macro/A_CLK     0.765 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[5].u_bank.u_sram.u_macro/A_CLK     0.761 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[6].u_bank.u_sram.u_macro/A_CLK     0.776 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  ACC offset u_accum.g_bank[7].u_bank.u_sram.u_macro/A_CLK     0.688 ns   limit 0.70 +- 0.15 ns, at most 1.20
   MEASURE PASS  arrival spread, u_channel*/core_clk                      0.011 ns   limit 0.150 ns
   MEASURE PASSED pca_top clocks: 12 items, 0 failed
   MEASURE PASS  VDD Metal1 current density, pca_top                         0.367   limit 1.000 (0.0808 mA in 0.440 um against 0.220 mA at (1805.1250, 1769.0400)-(1805.4650, 1769.0400))
   MEASURE PASS  VDD Via1 current density, pca_top                           0.082   limit 1.000 (0.0820 mA in 5 cuts against 0.999 mA at (1815.2050, 1769.0400)-(1815.4800, 1769.0400))
   MEASURE PASS  VDD Via2 current density, pca_top                           0.082   limit 1.000 (0.0820 mA in 5 cuts against 0.999 mA at (1815.4800, 1769.0400)-(1815.4800, 1769.0400))
   MEASURE PASS  VDD Via3 current density, pca_top                           0.082   limit 1.000 (0.0820 mA in 5 cuts against 0.999 mA at (1815.4800, 1769.0400)-(1815.4800, 1769.0400))
   MEASURE PASS  VDD Metal4 current density, pca_top                         0.007   limit 1.000 (0.0207 mA in 2.810 um against 2.809 mA at (2258.5750, 1688.4000)-(2258.5750, 1703.3770))
   MEASURE PASS  VDD Via4 current density, pca_top                           0.082   limit 1.000 (0.0820 mA in 5 cuts against 0.999 mA at (1815.4800, 1769.0400)-(1815.4800, 1769.0400))
   MEASURE PASS  VDD Metal5 current density, pca_top                         0.011   limit 1.000 (0.0220 mA in 2.000 um against 1.999 mA at (2247.3350, 1809.3600)-(2252.7600, 1809.3600))
   MEASURE PASS  VDD TopVia1 current density, pca_top                        0.059   limit 1.000 (0.0820 mA in 2 cuts against 1.399 mA at (1815.4800, 1769.0400)-(1815.4800, 1769.0400))
   MEASURE PASS  VDD TopMetal1 current density, pca_top                      0.042   limit 1.000 (0.6925 mA in 2.200 um against 16.491 mA at (82.1200, 892.9000)-(82.1200, 900.7400))
   MEASURE PASS  VDD TopVia2 current density, pca_top                        0.045   limit 1.000 (0.4489 mA in 2 cuts against 9.995 mA at (82.1200, 3088.2600)-(82.1200, 3093.1400))
   MEASURE PASS  VDD TopMetal2 current density, pca_top                      0.036   limit 1.000 (1.1600 mA in 4.000 um against 31.983 mA at (15.0000, 3093.1400)-(25.0000, 3093.1400))
   MEASURE PASS  VSS Metal1 current density, pca_top                         0.472   limit 1.000 (0.0848 mA in 0.260 um against 0.180 mA at (1809.0500, 888.3000)-(1809.2950, 888.5950))
   MEASURE PASS  VSS Via1 current density, pca_top                           0.090   limit 1.000 (0.0896 mA in 5 cuts against 0.999 mA at (1821.8100, 888.3000)-(1822.0400, 888.3000))
   MEASURE PASS  VSS Via2 current density, pca_top                           0.090   limit 1.000 (0.0896 mA in 5 cuts against 0.999 mA at (1822.0400, 888.3000)-(1822.0400, 888.3000))
   MEASURE PASS  VSS Via3 current density, pca_top                           0.090   limit 1.000 (0.0896 mA in 5 cuts against 0.999 mA at (1822.0400, 888.3000)-(1822.0400, 888.3000))
   MEASURE PASS  VSS Metal4 current density, pca_top                         0.008   limit 1.000 (0.0218 mA in 2.810 um against 2.809 mA at (2252.9550, 1711.0800)-(2252.9550, 1726.1100))
   MEASURE PASS  VSS Via4 current density, pca_top                           0.090   limit 1.000 (0.0896 mA in 5 cuts against 0.999 mA at (1822.0400, 888.3000)-(1822.0400, 888.3000))
   MEASURE PASS  VSS Metal5 current density, pca_top                         0.008   limit 1.000 (0.0158 mA in 2.000 um against 1.999 mA at (2247.5600, 1470.6000)-(2252.9550, 1470.6000))
   MEASURE PASS  VSS TopVia1 current density, pca_top                        0.064   limit 1.000 (0.0896 mA in 2 cuts against 1.399 mA at (1822.0400, 888.3000)-(1822.0400, 888.3000))
   MEASURE PASS  VSS TopMetal1 current density, pca_top                      0.048   limit 1.000 (0.7953 mA in 2.200 um against 16.491 mA at (44.3200, 1316.5400)-(44.3200, 1326.7800))
   MEASURE PASS  VSS TopVia2 current density, pca_top                        0.042   limit 1.000 (0.4171 mA in 2 cuts against 9.995 mA at (44.3200, 1316.5400)-(44.3200, 1316.5400))
   MEASURE PASS  VSS TopMetal2 current density, pca_top                      0.036   limit 1.000 (1.1490 mA in 4.000 um against 31.983 mA at (14.1600, 2223.7400)-(25.0000, 2223.7400))
   MEASURE PASSED pca_top grid current density: 22 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_top func                      0.298 ns   limit at least 0.000 ns, at u_fft.u_stage6.u_delay.g_shift.stage[0][45]$_DFF_PN0_/D
   MEASURE PASS  partition pin setup slack, pca_top func                  0.773 ns   limit at least 0.000 ns, at u_channel0/scan_in[3]
   MEASURE PASS  SRAM setup slack, pca_top func                           1.422 ns   limit at least 0.000 ns, at u_accum.g_bank[7].u_bank.u_sram.u_macro/A_MEN
   MEASURE PASS  latch borrow, pca_top func                               1.150 ns   limit 3.584 ns, 29.9% of the 3.846 ns open phase, core_clk at u_fft.u_stage2.u_delay.g_latch.u_array.word_q[12][32]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_top func                      0.693 ns   limit at least 0.000 ns, 1734 of 1734 latches borrow, to u_fft.u_stage1.u_delay.g_latch.u_array.g_wdata.wdata_q[16]$_DFF_PN0_/D
   MEASURE PASSED pca_top func margins: 5 items, 0 failed
   MEASURE PASS  flip-flop setup slack, pca_top shift                    26.068 ns   limit at least 0.000 ns, at u_axi_regs.core_released$_DFF_PN0_/D
   MEASURE PASS  partition pin setup slack, pca_top shift                25.689 ns   limit at least 0.000 ns, at u_channel0/core_rst_n
   MEASURE PASS  SRAM setup slack, pca_top shift                          no check   limit A_MEN held at 0 on all 8 macros
   MEASURE PASS  latch borrow, pca_top shift                              1.150 ns   limit 19.728 ns, 5.8% of the 20.000 ns open phase, scan_clk at u_fft.u_stage2.u_delay.g_latch.u_array.word_q[12][32]$_DLATCH_P_
   MEASURE PASS  slack after borrowing, pca_top shift                    32.941 ns   limit at least 0.000 ns, 1734 of 1734 latches borrow, to u_fft.u_stage1.u_delay.g_latch.u_array.g_wdata.wdata_q[16]$_DFF_PN0_/D
   MEASURE PASSED pca_top shift margins: 5 items, 0 failed
