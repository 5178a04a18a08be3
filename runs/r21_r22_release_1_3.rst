.. ===========================================================================
.. r21_r22_release_1_3.rst : fill, density and sign-off of release 1.3
.. ===========================================================================

===============================================
R21 and R22: fill, density and release 1.3
===============================================

1. Fill and density
===================

Release 1.2 carried no fill. The project's own window script
(``flow/layer_density.py``, 800 um windows at 400 um steps) on the top's
GDS of run R19 gave the coverage below, and the kit's density rules took
1,356 s on it. Every metal layer stood under its minimum.

.. table:: Coverage of the top without fill, run R19

   ==========  ========  ==============  ==============  ==========
   Layer       Global    Lowest window   Highest window  Rule
   ==========  ========  ==============  ==============  ==========
   Activ       33.13%    30.93%          35.08%          35 to 55%
   GatPoly     21.87%    19.97%          23.48%          at least 15%
   Metal1      27.76%    25.90%          30.33%          35 to 60%
   Metal2      14.95%    7.84%           26.80%          35 to 60%
   Metal3      16.12%    8.66%           26.52%          35 to 60%
   Metal4      17.16%    7.13%           33.32%          35 to 60%
   Metal5      10.63%    6.39%           16.41%          35 to 60%
   TopMetal1   5.12%     3.28%           6.07%           25 to 70%
   TopMetal2   10.53%    10.50%          11.00%          25 to 70%
   ==========  ========  ==============  ==============  ==========

The development runs R21 (working copies on 12 threads) settled the fill
stage. With the platform's fill rules the router's density fill left the
partition's Metal2 at 21.7% and Metal3 at 24.0%, because its largest
shape did not fit between the signal wires. The project's own rules
(``flow/fill_rules.json``) step from 5.0 down to 1.0 um squares on
Metal1 to Metal5 and use 10 x 5 and 5 x 5 um shapes on the top metals.
The router's fill ignores obstructions, so ``flow/metal_fill.tcl``
removes every shape that lands in a keep-out region afterwards and fails
if one is left. The rows' Activ stayed under 35% with filler cells,
because the kit's filler cells carry no Activ. Decap cells now close the
row gaps before detailed routing, and Activ squares of 3.4 um on a 5 um
pitch go into the GDS outside every cell's outline.

The fill stage of run R22 is timed below, on 8 threads. The router's fill
itself takes under a second at either level, and most of the stage is
reading and writing the database.

.. table:: Fill stage, run R22

   ================================  ===============  ===========
   Figure                            ``pca_channel``  ``pca_top``
   ================================  ===============  ===========
   Metal fill stage, wall            12 s             46 s
   Router's fill step                0.7 s            0.7 s
   Keep-out regions                  942              2,833
   Shapes removed from keep-outs     41,291           191,108
   Metal fill shapes kept            299,681          410,333
   Activ squares in the GDS          300              2,571
   Activ fill step                   4.2 s            6.0 s
   ================================  ===============  ===========

Sign-off of the top ran the kit's density rules on the merged GDS in
1,353 s and passed. The partition's configuration leaves them out, since
the partition alone has no TopMetal2. The kit's rules were run once on the
filled partition GDS of run R22 (423 s), outside sign-off, with the
command below, and every layer but TopMetal2 met its rule.

.. code-block:: text

   klayout -b -r $PDK_ROOT/$PDK/libs.tech/klayout/tech/drc/rule_decks/density.drc \
     -rd input=build/pca_channel/final.gds -rd topcell=pca_channel -rd thr=1 ...

.. table:: Density by the kit's rules, run R22

   ==========  ===============  ===========  ==============
   Layer       ``pca_channel``  ``pca_top``  Rule
   ==========  ===============  ===========  ==============
   Activ       38.98%           37.81%       35 to 55%
   GatPoly     23.85%           23.11%       at least 15%
   Metal1      40.17%           40.31%       35 to 60%
   Metal2      36.09%           36.51%       35 to 60%
   Metal3      37.68%           38.05%       35 to 60%
   Metal4      43.80%           43.66%       35 to 60%
   Metal5      40.60%           41.08%       35 to 60%
   TopMetal1   34.52%           32.85%       25 to 70%
   TopMetal2   0.00%            38.19%       25 to 70%
   ==========  ===============  ===========  ==============

The project's window script gave the lowest and highest coverage of the
800 um windows below (40 windows at the top, 8 in the partition). The
kit's rules judge each layer over the whole die, so these figures are the
project's own and no rule applies to them.

.. table:: Window coverage, run R22

   ==========  ==================  ==================
   Layer       ``pca_channel``     ``pca_top``
   ==========  ==================  ==================
   Activ       37.45 to 41.56%     34.07 to 40.65%
   GatPoly     22.31 to 25.35%     20.69 to 25.17%
   Metal1      38.89 to 41.93%     37.63 to 42.37%
   Metal2      34.40 to 35.58%     33.76 to 38.02%
   Metal3      36.19 to 36.99%     35.44 to 40.60%
   Metal4      41.66 to 45.12%     39.83 to 46.46%
   Metal5      34.88 to 45.26%     32.98 to 51.25%
   TopMetal1   26.81 to 44.12%     16.04 to 43.31%
   TopMetal2   none                25.38 to 41.27%
   ==========  ==================  ==================

2. Fill and timing
==================

The router's extraction counts the fill of a database. In run R21, with
the platform's sparser fill, the partition's total net capacitance rose
by 3.1% with fill, and by 5.2% with the same shapes grounded. With the
release's fill the flow's SPEF of run R22 holds 263.9 pF in the partition
against 241.2 pF without fill (+9.4%), and 412.5 against 389.0 pF at the
top (+6.0%). Sign-off's own extraction leaves fill out, and its SPEF of
the filled partition equalled the one without fill but for the date. The partition's Liberty views, the top's flow parasitics and
``make measure`` therefore count the fill, and sign-off's SPEF does not.
``make measure-nofill`` takes the fill out of the extraction and repeats
the measurements, which gives the margins below on the databases of run
R22.

.. table:: Margins with and without fill, run R22

   ===========================================  ============  =============  ===============
   Margin                                       With fill     Without fill   Limit
   ===========================================  ============  =============  ===============
   Flat hold, ``core_clk``, fast                +0.014 ns     -0.003 ns      at least 0
   Flat hold, ``scan_clk``, fast                +0.014 ns     -0.003 ns      at least 0
   Flat hold, ``smp_clk``, fast                 +0.095 ns     +0.052 ns      at least 0
   CT offsets                                   0.647 to      0.625 to       0.55 to 0.85 ns
                                                0.728 ns      0.708 ns
   ACC offsets                                  0.688 to      0.597 to       0.55 to 0.85 ns
                                                0.802 ns      0.707 ns
   Partition ``core_clk`` insertion             1.784 ns      1.723 ns       at most 5.1 ns
   Top ``core_clk`` insertion                   3.333 ns      3.275 ns       at most 5.1 ns
   Flip-flop setup, partition, ``func``         0.093 ns      0.200 ns       at least 0
   Flip-flop setup, top, ``func``               0.298 ns      0.333 ns       at least 0
   Slack after borrowing, partition             0.761 ns      0.841 ns       at least 0
   Slack after borrowing, top                   0.693 ns      0.783 ns       at least 0
   ===========================================  ============  =============  ===============

Fill slows every wire, the clock wires included. The insertion delays grew
by about 0.06 ns and the ACC offsets by about 0.09 ns, and every offset
stays inside its band. The hold of ``core_clk`` at the fast corner gained
17 ps, so the block meets flat hold only with its fill in place. The
extraction without fill is no longer a state of the layout, but an ECO
that clears fill must refill the regions that it clears.

3. Grid current density
=======================

``flow/grid_em.py`` reads every grid segment's and via's current from
sign-off's static IR run and holds it to the kit's DC limits (SG13G2
Process Specification, section 2.15, at 105 C), scaled to the slow
corner's 125 C by Black's equation with 0.9 eV and a current exponent of
2. Those two values are typical ones and not the kit's, so the limits at
125 C are estimates. ``make measure`` ran it on run R22 and passed at both
levels (18 and 22 items). The worst rows are below.

.. code-block:: text

   net   layer   rows     worst mA  carried by  limit mA  ratio  shape
   VDD   Metal1  401711   0.0440    0.270 um    0.180     0.245  cell sg13g2_decap_4      (pca_channel)
   VSS   Metal1  499860   0.0848    0.260 um    0.180     0.472  cell sg13g2_sdfrbpq_1    (pca_top)
   VSS   Via1    1445     0.0896    5 cuts      0.999     0.090  via array                (pca_top)
   VDD   TopMetal2 10672  1.1600    4.000 um    31.983    0.036  wire STRIPE              (pca_top)

The worst Metal1 rows are the cells' own supply pins at their
connection to the rail, and every strap and via stays under a tenth of its
limit. ``make probe-grid-em`` narrows the top's most heavily loaded VDD
strap on TopMetal2 to 0.1 um and requires the check to fail on it alone.
On run R22 it failed as below.

.. code-block:: text

   FAIL  VDD TopMetal2 current density, pca_top    1.451   limit 1.000 (1.1600 mA in 0.100 um
         against 0.800 mA at (15.0000, 3093.1400)-(25.0000, 3093.1400))
   FAILED pca_top grid current density: 22 items, 1 failed

4. The abstract's pin wires
===========================

The partition's abstract now gives each signal pin's port the wire that
leaves the pin on its layer, and cuts the obstruction back to the layer's
spacing from that wire (``flow/abstract_pins.py``). ``check_abstract.py``
holds every pin to that spacing and fails on the raw abstract (``make
probe-abstract-check``). The top's router then reported no marker in R21
and in R22, and the row of the three ``scan_in[0]`` markers left
``signoff/pending``.

5. Hold cells
=============

The wider ports changed the top's routes near the partition pins, and
its hold repair after global routing needed more cells. The table gives
the top in run R21 and run R22.

.. table:: Hold repair margin and hold cells of the top

   ===========================================  ==========  ===========
   Build                                        Hold cells  Flat hold,
                                                (share)     fast
   ===========================================  ==========  ===========
   Release 1.2, margin 0.08 ns (run R19)        1.97%       +0.011 ns
   Wider pin ports, margin 0.08 ns (R21)        2.01%
   Wider pin ports, margin 0.05 ns (R21)        2.02%
   Wider pin ports, margin 0.07 ns (R22)        1.997%      +0.014 ns
   ===========================================  ==========  ===========

A smaller margin left more paths to the repair after detailed routing,
which pads each one with its own cells, so 0.05 ns cost more than 0.07 ns.
At 0.07 ns the top holds 936 hold cells, 11,011.6 of 551,361.7 um2, and
15.6 um2 of the 2% is left, about one hold buffer. No hold cell was
recovered in this release. The AXI write-address inputs of release 1.2
that kept 0.36 ns of slack behind their hold cells were not traced again.

6. R22: whole sign-off
======================

Run R22 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``df7b604`` with an empty build folder, alone on
the machine. It took 93 minutes and exited 0. A first start with
``SIGNOFF_FLAGS="--record --release"`` built every stage and was stopped
when sign-off refused the two flags together.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 1771 s
   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3167 s
   PASS  mutants      2 of 2 items passed, 3724 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS
   MEASURE PASSED pca_channel grid current density: 18 items, 0 failed
   MEASURE PASSED pca_top grid current density: 22 items, 0 failed

.. table:: Main figures of R22

   ===================================  ===============  ===========  ===========
   Figure                               ``pca_channel``  ``pca_top``  R19
   ===================================  ===============  ===========  ===========
   Die                                  1.5119 mm2       8.2245 mm2   8.2245 mm2
   Utilization without spares           62.2%            60.8%        62.2 / 60.3
   Utilization with spares              62.6%            61.1%        62.6 / 60.6
   Worst setup slack, all corners       0.000 ns         0.000 ns     0.000 ns
   Worst hold slack, all corners        0.093 ns         0.036 ns     0.093 / 0.044
   Flat hold, worst (fast)                               0.014 ns     0.011 ns
   Hold buffers, share                  0.45%            2.00%        0.45 / 1.97%
   Static IR drop, worst rail           0.058%           see note     0.065 / 0.23%
   Power, typical, workload             12.73 mW         64.59 mW     12.70 / 64.41
   Mutants caught, all and control      90%, 95%         87%, 90%     90/87, 95/90
   Bench runs, twelve                   30.2 s           35.6 s       39.5 / 39.7 s
   ===================================  ===============  ===========  ===========

The decap cells count in the standard-cell area and in the top's
utilization (60.8% against 60.3%). Every project measurement passed with
fill counted: ``core_clk`` insertion 3.325 ns from the port, skew 0.208 ns
flat, partition clock pins within 0.011 ns, CT offsets 0.647 to 0.728 ns
and ACC offsets 0.688 to 0.802 ns, channels 11.34 um, latency 88 cycles,
and the interface figures of the integration notes (phase tolerance at
the fast corner 0.396 ns late and 0.376 ns early).

7. Release bars and hand-off
============================

The release bars then ran on R22's databases, each level on 4 threads and
both at once, into folders of their own. They took 61 and 57 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3655 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3419 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

On the same databases ``make handoff HANDOFF_RUN=R22`` wrote 11 files and
a manifest for each level (463 MB) and read every view back. The fill
shapes of the shipped GDS stand in each level's top cell, with the counts
of the fill stage (at the top 2,571 Activ squares and, for example,
81,221 shapes on Metal2 and 45,635 on TopMetal2). ``make skew-report SKEW_RUN=R22`` wrote the offsets and hold
cost of the clock structure document, and the shift simulation passed
every chain (6 of 6 and 30 of 30) with the four-state check after reset
(28 of 28).

CI then passed on a clean clone of commit ``03228b9`` in an empty
``HOME`` with an empty build folder, in 26 min 30 s beside the ECO
rehearsal's sign-off of the top. That commit is release 1.3.

.. code-block:: text

   route                        pass       2:38
   routed-slow-pca_top          pass       0:05
   routed-fast-pca_top          pass       0:05
   mutants-pca_top              pass      12:12
   total                                  26:30

   21 passed, 0 failed

8. Not run
==========

- No hold cell was recovered at the top (section 5). The hold paths that
  the repair padded beyond their need were not traced in this release.
- Dynamic IR drop was not analysed, and the clock wires were held to no
  alternating-current limit, because the kit's documents give none.
- The worst static drop of the top moved from a fanout buffer in the
  logic column (0.216% on VDD in R19) to the ``core_clk`` trunk buffers at
  the merge points between the partitions (0.363% on VDD). It stays
  inside the top's 1.5% share, and its cause was not traced.
- Sign-off's timing and SPEF leave the fill out (section 2). The margins
  with fill come from the flow's extraction in ``make measure``.
- The project's window figures are its own script's and were not compared
  with a window rule of the kit, whose density rules judge each layer over
  the whole die.
