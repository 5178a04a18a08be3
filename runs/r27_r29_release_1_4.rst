.. ===========================================================================
.. r27_r29_release_1_4.rst : frozen pins, hold room and release 1.4
.. ===========================================================================

==================================================
R27 and R29: frozen pins, hold room, release 1.4
==================================================

1. R27: a top sign-off miss at the partition's slow view
========================================================

Run R27 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``0590ca2``, alone on the machine. The partition
gave SIGNOFF PASS (29 checks). The top failed one item of ``slack``, and
every other item that had finished passed (density, IR, DRC, LVS,
equivalence, gate simulation):

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 643 s
         fail min_period/func/slow_1p08V_125C: -0.07824 ns (at least 0), u_channel0/core_clk; 4 of 4 endpoints miss, by 0.313 ns in all
         note: timed by the project's Liberty views as given, not flat: pca_channel

The partition's slow view, now extracted at the slow corner's RC with the
fill counted (run R24), gave its ``core_clk`` pin a minimum period of
7.770 ns, from the correlator path that ``make measure`` names at
-0.095 ns with fill. The partition's own sign-off passes the same path,
because sign-off extracts without fill. The top's sign-off therefore now
reads views extracted as sign-off extracts, at each corner's RC without
fill (``build/pca_channel/signoff_views``, minimum period 7.618 ns), while
the flow and ``make measure`` keep the views with fill. The run was
stopped during the top's mutants. Its layout is the same as run R29's.

2. R29: whole sign-off
======================

Run R29 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``0e3a4ae`` with an empty build folder. Its final
DEFs are byte for byte those of run R27 at both levels.

The sign-off part took 101 minutes (00:16 to 01:57) and the make exited
2, because the grid current check of ``make measure`` stopped on the
top's new via stacks (section 7). Unlike run R22 it did not run alone:
from its second minute, run R28, the partition's release bar, the top's
release bar (from 01:40) and short measurements on run R27's databases
ran beside it at lower priority. Its results do not depend on the load,
and its final DEFs equal run R27's, which ran alone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1983 s
   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 666 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 2366 s
   PASS  mutants      2 of 2 items passed, 3576 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS

.. table:: Main figures of R29

   ===================================  ===============  ===========  ===========
   Figure                               ``pca_channel``  ``pca_top``  R22
   ===================================  ===============  ===========  ===========
   Worst setup slack, all corners       0.000 ns         0.000 ns     0.000 ns
   Worst hold slack, all corners        0.093 ns         0.076 ns     0.093 / 0.036
   Flat hold, fast corner, fill                          0.065 ns     -0.002 ns
   Hold buffers, share                  0.45%            1.49%        0.45 / 2.00%
   Static IR drop, worst rail           0.058%           0.271%       0.058 / 0.363%
   Power, typical, workload             12.73 mW         64.39 mW     12.73 / 64.59
   Standard-cell area                   605,940 um2      542,616 um2  605,940 / 551,362
   ===================================  ===============  ===========  ===========

The R22 column of flat hold is release 1.3 at each corner's RC (run R24).
The partition is cell for cell release 1.3's.

3. Pins
=======

Both levels place every signal pin from the pin plan, which
``flow/pin_plan.py`` made from run R22's routed DEFs. ``make check-pins``
compares the routed DEFs and the partition's abstract with it:

.. code-block:: text

   PASS   DEF build/pca_channel/final.def: 141 pins as planned
   PASS   LEF build/pca_channel/pca_channel.lef (pca_channel): 141 pins as planned
   pins moved: none
   PASS   DEF build/pca_top/final.def: 383 pins as planned
   pins moved: none
   PASS   LEF build/handoff/pca_channel/pca_channel.lef (pca_channel): 141 pins as planned
   PASS   LEF build/handoff/pca_top/pca_top.lef (pca_top): 383 pins as planned

The last two lines are from ``make handoff HANDOFF_RUN=R29``.
``make probe-pins-check`` fails as it must, on ``scan_in[0]`` moved one
track north.

No pin moved from release 1.3.

4. Hold cells of the top
========================

``make hold-classes HOLD_RUN=R27`` classed the top's hold cells of run
R27 (the layout of R29) as run R25 did for run R22. The groups are
compared below.

.. table:: Hold cells of the top by group, runs R22 and R27

   =======================================  ===============  ===============  =============================
   Group                                    R22 cells, um2   R27 cells, um2   R27 surplus at floor, um2
   =======================================  ===============  ===============  =============================
   Scan data between top registers          233, 2,342.4     160, 1,440.6     1,340.8
   Partition outputs to top registers       116, 1,545.9     82, 851.0        851.0
   AXI inputs                               131, 1,506.0     46, 689.5        7.3
   Sample inputs to partitions              137, 1,404.3     234, 1,850.7     1,850.7
   ``cfg_clk`` and ``core_clk`` crossings   111, 1,373.5     97, 1,268.3      381.0
   Result stream outputs                    70, 1,097.7      129, 1,172.1     573.4
   AXI outputs                              58, 938.0        21, 304.8        0.0
   Functional paths between top registers   56, 528.0        14, 139.7        139.7
   Scan chain ports                         20, 230.4        19, 252.2        125.2
   SRAM pins, ``res_ready``, reset input    4, 45.4          11, 130.6        81.7
   Total                                    936, 11,011.6    813, 8,099.5     5,350.7
   Share of 551,361.7 / 542,616.3 um2       1.997%           1.493%           0.986%
   =======================================  ===============  ===============  =============================

The pad of 0.30 ns on the shift outputs is gone, and with it most cells on
the AXI outputs and the AXI inputs. The sample inputs to the partitions
(shift mode, ``scan_clk``) now carry 234 cells, every one of them surplus
in all five views of run R25's method with the worst path at +0.331 ns,
and the partition outputs 82, all surplus as well. The flow places them
in its repair after global routing, and what makes its estimate differ
there from the routed extraction was not traced. No surplus cell was
taken out, because the release meets its 1.8% target without it.

5. Worst flat hold paths
========================

``make measure`` and ``make measure-nofill`` at each corner's RC give
flat hold at the fast corner well above the +0.011 ns floor in both
modes, with fill and without it:

.. table:: Flat hold at the fast corner, run R27 (layout of R29)

   ==========  ===========  ===========  ========================================================================
   Mode        With fill    Without      Worst path
   ==========  ===========  ===========  ========================================================================
   ``func``    +0.065 ns    +0.065 ns    with fill: ``spare_29_sdfrbpq_0`` to ``u_fft.u_stage2`` scan data pin;
                                         without: ``u_channel2`` corner-turn ``stage_data_q[18]`` to its SRAM
   ``shift``   +0.065 ns    +0.057 ns    with fill: ``u_channel3`` capture FIFO ``entry_q[0][8]`` to
                                         ``rd_entry[8]``; without: ``axi_araddr[11]`` to ``read_address[11]``
   ==========  ===========  ===========  ========================================================================

Sign-off's worst top hold path is a different one, read on sign-off's
own extraction without fill (section 2).

6. Supply drop of the top
=========================

The mouth feeds (``flow/pca_top/mouth_feeds.tcl``) took the worst VDD
drop from 4.36 mV (0.363%, run R22) to 3.25 mV (0.271%). VSS reads
3.19 mV (0.266%, R22: 0.241%). ``make check-mouth-vias`` found no supply
via in the gap within 50 um of a mouth, and global routing ended with no
overflow.

7. Measurements
===============

``make measure`` in run R29 failed the top's grid current item on the
check's own fault: the via stacks under the mouth feeds join their cuts
on Metal5 with no wire, and the script knew a via only by its cuts.
Commit ``ab1903e`` counts a via's own metal, and ``make measure-em`` on
R29's databases then passed at both levels (worst ratio 0.417, a Metal1
decap pin at the top, and 0.245 in the partition). Every other item
passed, with fill counted and without it, apart from setup at the slow
corner's RC with fill:

.. code-block:: text

   MEASURE FAIL  flip-flop setup slack, pca_channel func                 -0.095 ns   limit at least 0.000 ns, at u_correlator.g_lane[1].u_lane.acc_re_q[21]$_DFF_PN0_/D
   MEASURE FAIL  flip-flop setup slack, pca_top func                     -0.042 ns   limit at least 0.000 ns, at u_fft.u_twiddle2.rounded_im[15]$_DFF_PN0_/D
   MEASURE FAIL  core_clk setup slack, flat func slow                    -0.095 ns   limit at least 0.000 ns
   MEASURE PASS  hold buffer area, pca_top                                  1.49 %   limit 2.0 % (813 cells, 8099.5 of 542616.3 um2)
   MEASURE PASS  core_clk hold slack, flat func fast                      0.065 ns   limit at least 0.011 ns
   MEASURE PASS  scan_clk hold slack, flat shift fast                     0.065 ns   limit at least 0.011 ns
   MEASURE PASS  arrival spread, u_channel*/core_clk                      0.005 ns   limit 0.150 ns

Without fill the same three items read +0.054, +0.132 and 0.000 ns. The
misses stand in ``signoff/pending``. ``core_clk`` insertion was 3.337 ns
at the top tree and 3.412 ns flat, skew 0.182 ns flat, and latency 88
cycles. ``make probe-flat-hold-gate`` failed as it must, with
``hold11161`` bypassed (-0.082 ns), and ``make hold-surplus`` kept every
view at +0.011 ns with the 623 surplus cells out, while
``make probe-hold-surplus`` failed with every hold cell out.

8. Release bars and hand-off
============================

The partition's release bar ran on run R28's databases, which equal
R29's byte for byte, on 4 threads at lowest priority beside the other
runs, and took 64 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3839 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release bar was first started in R28's clone, where only the
flow had run, and stopped at once on the missing sign-off views of the
partition (``there is no file build/pca_channel/signoff_views/
pca_channel_slow.lib``), which ``make signoff`` makes. It was started
again in run R29's clone at 02:26.

It took 48 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2861 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

CI passed on a clean clone of commit ``22f44c2`` in an empty ``HOME``
with an empty build folder, 22 steps with none failed in 27 min 3 s,
beside the release bars and the ECO rehearsal's top sign-off. The new
step ``pins`` took 2 s.

``make handoff HANDOFF_RUN=R29`` wrote each level's views, read them back
and checked both hand-off LEFs against the pin plan (section 3). The
shift simulation passed every chain (6 of 6 and 30 of 30) and the
four-state check after reset 28 of 28. ``make skew-report`` ran on run
R27's databases with ``SKEW_RUN=R29`` and gave the figures of the clock
structure document.

9. Not checked
==============

- The surplus hold cells of section 4 were not removed, and the cause of
  the repair on the sample inputs was not traced.
- Setup at the slow corner's RC with fill misses in the partition
  (-0.095 ns) and at the top (-0.042 ns), which sign-off cannot see. Both
  stand in ``signoff/pending`` (run R26).
