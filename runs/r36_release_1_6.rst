.. ===========================================================================
.. r36_release_1_6.rst : release fill for the global Metal2 and Metal3 density
.. ===========================================================================

======================================================
R36: release 1.6, the release fill on run R35's layout
======================================================

1. Change
=========

Run R35's top passed every sign-off check but DRC, where the kit's global
Metal2 and Metal3 densities read 33.19% and 34.73% against the 35% minimum
(record R35, section 6). Release 1.6 adds fill and leaves the rest of the
layout as R35 built it (commit ``14ff1fa``, ``flow/fill.mk``):

- The release fill takes Metal2 and Metal3 squares of 5, 4, 3, 2, 1.5 and
  1 um and bars of 5 x 1 um both ways, and keeps the rule's 0.42 um to
  other metal (``flow/fill_rules.json``). Metal1, Metal4, Metal5 and the
  top metals keep their rules.
- The partition's fill keeps 2 um from its SRAMs, as the top's has since
  run R33, in place of 10 um.
- The top is placed, clocked and routed against plan views of the
  partition (``build/pca_channel/plan``), written from the routed
  partition with the former rules (``flow/fill_plan_rules.json``) and the
  10 um SRAM halo. Its fill, finish, ``make measure`` and sign-off read
  the released partition.

The plan views are needed because the top's placement answers a small
change of the partition's timing views with another layout: in record
R35's density attempt the views of the denser fill alone moved the FFT,
which then missed setup at the slow corner by 0.34 ns with fill. With the
plan views the top's routed database is R35's, and only the fill and the
finish differ.

2. Layout
=========

The run continued R35's clone at ``14ff1fa`` with ``NUM_CORES=8``. The
partition's stages up to routing kept their stamps. ``make
plan-pca_channel`` wrote the plan views, and each of the abstract, the
three timing views and the clock report equals R35's view byte for byte.
``make route-pca_top`` then built the top's floorplan to routing again,
since its configuration changed, and its routed database equals R35's
(sha256 ``35b1b37e68b1...``). ``make finish-pca_channel`` and ``make
finish-pca_top`` filled and finished both levels.

.. table:: Fill by layer, R35 and R36 (fill reports)

   ==========  ===================  ===================  ===================  ===================
   Layer       Partition, R35       Partition, R36       Top, R35             Top, R36
   ==========  ===================  ===================  ===================  ===================
   Metal1      10,660 um2           27,764 um2           159,885 um2          159,885 um2
   Metal2      235,664 um2          276,817 um2          477,846 um2          519,724 um2
   Metal3      212,636 um2          264,855 um2          514,457 um2          556,291 um2
   Metal4      340,370 um2          354,435 um2          487,565 um2          487,565 um2
   Metal5      343,833 um2          356,908 um2          711,722 um2          711,722 um2
   TopMetal1   433,975 um2          441,425 um2          576,375 um2          576,375 um2
   ==========  ===================  ===================  ===================  ===================

The kit's density deck (``run_drc.py --density_only``) on the top's
merged GDS read global Metal2 35.70% and Metal3 37.78%, with no rule
failing. The project's density script (``flow/layer_density.py``, 40
windows of 800 x 800 um at 400 um steps) read on the same GDS:

.. table:: Density of the top, run R36

   ==========  ========  ==============  ==============
   Layer       Global    Lowest window   Highest window
   ==========  ========  ==============  ==============
   Activ       38.06%    34.16%          41.24%
   GatPoly     20.64%    18.80%          23.35%
   Metal1      41.02%    39.76%          42.51%
   Metal2      35.70%    31.91%          39.47%
   Metal3      37.78%    34.24%          42.02%
   Metal4      41.68%    36.27%          44.76%
   Metal5      38.44%    32.92%          48.16%
   TopMetal1   33.60%    18.62%          43.31%
   TopMetal2   38.31%    25.84%          41.27%
   ==========  ========  ==============  ==============

3. Measurements
===============

``make measure`` on the layout, with the release runs' IR for the grid
current items, passed every item, as did ``make measure-nofill``. The fill
moved the figures with fill by a few picoseconds; without fill they are
R35's, since the layout is the same.

.. table:: Measurements of R35 and R36

   ============================================  ====================  ====================
   Figure                                        R35                   Release 1.6 (R36)
   ============================================  ====================  ====================
   Top flip-flop setup, with / no fill           +0.108 / +0.253 ns    +0.106 / +0.253 ns
   Partition flip-flop setup, with / no fill     +0.166 / +0.244 ns    +0.162 / +0.244 ns
   Flat hold fast, fill, core / smp / scan       +0.027 / +0.031 /     +0.026 / +0.031 /
                                                 +0.075 ns             +0.072 ns
   Flat hold fast, no fill, core / smp / scan    +0.036 / +0.019 /     +0.036 / +0.019 /
                                                 +0.066 ns             +0.066 ns
   Top hold cells                                757, 1.62%            757, 1.62%
   Partition hold cells                          221, 0.34%            221, 0.34%
   CT offsets, with fill                         0.629 to 0.762 ns     0.628 to 0.762 ns
   ACC offsets, with fill                        0.715 to 0.761 ns     0.714 to 0.761 ns
   Grid current items, partition / top           18 / 22 passed        18 / 22 passed
   ============================================  ====================  ====================

The scan shift simulation passed every chain (6 of 6 and 30 of 30) and the
four-state check 28 of 28 on the run's netlists.

A clean clone of ``14ff1fa`` in the continuous-integration script (empty
``HOME``, empty build folder, ``NUM_CORES=8``) passed its 23 steps in 28 min
24 s, and its routed and final DEFs of both levels equal R36's byte for
byte, so release 1.6 rebuilds from its flow commit. The same script on a
clean clone of ``649f329``, whose top clock schedule differs from
``14ff1fa`` in a comment, passed its 23 steps in 29 min 21 s with the
same DEFs.

4. Sign-off
===========

Sign-off extracts without fill, so its timing, power and IR figures are
R35's. The partition was signed off with ``--record`` (its figures equal
those already in ``runs/signoff.csv``) and then with its release bar; the
top's figures were recorded with ``--record --only`` on the checks that
give them (bench, size, placement, routing, power, slack, constrained,
exceptions), again unchanged, and its release bar was run whole:

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   PASS  drc          3 of 3 items passed, 1994 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

The partition read hold +0.101 ns, IR drop 0.062%, 16.14 mW, lines 100%
and branches 99.50%, 26 of 30 mutants and 19 of 20 control mutants, gate
simulation 24 of 24. The top read setup met and hold +0.062 ns, IR drop
0.349%, 77.97 mW (the partitions included), lines 100% and branches
99.53%, 26 of 30 mutants and 20 of 20 control mutants, gate simulation 24
of 24. The partition's DRC, which leaves out the kit's density rules
(specification 10.7), passed with the release fill.

``make handoff HANDOFF_RUN=R36`` on the release runs
(``HANDOFF_SIGNOFF=build/release``) matched 43 and 48 inputs of the two
reports by sha256, read the views back in both modes, and found the 141
and 383 signal pins as planned.

``make hold-classes HOLD_RUN=R36`` was run afterwards on R36's databases,
with ``HOLD_SPEF`` naming the release runs' parasitics
(``build/release/LEVEL/parasitics``), 36 s on 4 threads. It traced the top's
757 hold cells in 596 chains (8,756.3 um2, 1.619%) and found 643 of them
(7,361.0 um2) above the floor with its guard. The worst hold slack of each
view at the fast corner is given below, in ns.

.. code-block:: text

   view            core_clk  cfg_clk  smp_clk  scan_clk
   top               0.075    0.163    0.069    0.075
   flat              0.025    0.163    0.071    0.050
   flat_kit         -0.010    0.151    0.044    0.016
   measure           0.026    0.152    0.031    0.072
   measure_nofill    0.036    0.150    0.019    0.066

The ``flat_kit`` view, the kit's cell library (revision 0.1.4) on
sign-off's min-RC parasitics, misses by 0.010 ns on ``res_data[0]``, an
output whose hold is budgeted against a partition register's clock. Each
view on one library, sign-off's or the kit's, keeps the +0.011 ns floor,
and the mixed view was below it in run R25 as well (run R25's record,
section 6, on the two library revisions).

``make hold-surplus`` then timed every view and mode with the 643 cells
given no delay together (40 s on 4 threads). The worst path through them
kept 0.023 ns (``measure_nofill``), 0.024 ns with the kit's library on
sign-off's parasitics and 0.051 ns in the top and flat views, so none fell
under the floor. No cell was removed.
