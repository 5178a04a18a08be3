.. ===========================================================================
.. r14_release_1_1.rst : sign-off and release bars of release 1.1
.. ===========================================================================

===================================================
R14 and R15: sign-off and release bars, release 1.1
===================================================

1. R14: whole sign-off
======================

Run R14 took the area recovery of run R13 through the whole flow: ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit
``6963d9b`` with an empty build folder, alone on the machine. It took 62
minutes and exited 0. The partition and the top each gave SIGNOFF PASS, the
IR budget passed, and every project measurement passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1221 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 2121 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS

The record check wrote 15 figures of each level to ``runs/signoff.csv``.
The top's DRC ran the kit's extra rules with the partition as a black box,
which its own run had passed. Metal density was not checked.

.. table:: Main figures of R14

   ===================================  ===============  ===========  ===========
   Figure                               ``pca_channel``  ``pca_top``  Release 1.0
   ===================================  ===============  ===========  ===========
   Die                                  1.4987 mm2       8.1622 mm2   8.7787 mm2
   Routed standard cells                600,144 um2      535,896 um2  651 / 602k
   Utilization (project's basis)        62.8%            60.5%        62.7 / 61.1
   Worst setup slack, all corners       0.000 ns         0.000 ns     0.000 ns
   Worst hold slack, all corners        0.091 ns         0.066 ns     0.084 / 0.067
   Flat hold, worst (shift, fast)                        0.031 ns     0.071 ns
   Hold buffers, share                  0.45%            1.87%        0.42 / 1.82%
   Static IR drop, worst rail           0.077%           0.25%        0.083 / 0.29%
   Power, typical, workload             12.21 mW         61.64 mW     12.44 / 63.24
   Lines and branches covered           100%, 99.7%      100%, 99.6%
   Mutants caught, all and control      90%, 90%         87%, 85%
   Gate simulation                      24 of 24         24 of 24
   ===================================  ===============  ===========  ===========

The top's worst hold at sign-off is 0.066 ns in both modes at the fast
corner, and flat hold in shift mode at the fast corner is 0.031 ns, the
smallest margin of the release. The IR budget gives at most 0.118% on VDD
and 0.137% on VSS for the top's drop at a partition plus the partition's
own, against 3% per rail.

Mutant runs left four survivors that release 1.0 did not have, since the
RTL changed. Three cannot change a port, and one (a bank's write enable
without the sum's valid flag) is a weakness of the bench, which is locked.
All are listed with their reasons in the testbench's README.

2. Hand-off and skew report
===========================

``make handoff HANDOFF_RUN=R14`` wrote 11 files a level (396 MB) from R14's
databases and sign-off exports, and every check passed: each view reads
back, each LEF size equals its die, and every header names run R14. The
clock-to-output of ``res_valid`` falls from 4.444 to 6.321 ns (slow) to
1.844 to 2.693 ns (fast), an estimate from the abstract model.
``make skew-report`` read both levels and exited 0. The scheduled offsets
are 0.641 to 0.715 ns (CT) and 0.611 to 0.706 ns (ACC) at the slow corner
as ``make measure`` gives them. The hold buffers on the SRAM capture paths
are 10 in the partition (0.016% of its cell area) and 4 at the top
(0.011%). At the top the sample and scan inputs take 237 buffers (0.59%)
and the shift-mode outputs 209 (0.62%).

3. R15: release bars
====================

R15 judged R14's databases against the release bars, ``signoff run
signoff/NAME.toml --release``, the partition with 8 jobs and the top with
4, each with its own output folder.

Both levels passed, and the record check found every figure within 2% of
``runs/signoff.csv`` (run R14).

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition took 19 min 0 s and the top 33 min 53 s, beside a CI run in
a clean clone for most of the time. A release of over 10,000 cells leaves
out the kit's extra DRC rules; they passed on the same GDS files in R14.

CI on a clean clone of ``4b6086d`` in an empty ``HOME`` passed 21 steps
with none failed in 18 min 51 s. An earlier clean run of ``faed941``
failed the top's two routed checks on a pending row that named none of
their items; ``4b6086d`` moves that row, and changes nothing else that CI
or the layout reads.

4. LANES = 8
============

A copy of release 1.1's RTL with ``LANES = 8`` (the default in
``pca_channel`` and the testbench's constant changed together, outside the
committed tree) elaborates, synthesizes and passes every bench run at both
levels, the sustained workload included. It shows a pulse interval of 128
cycles and a latency of 88. The same cases pass, because the expected
results do not depend on the lane count. The eight-lane bench against the
two-lane RTL fails (watchdog, ``BENCH FAIL``), which shows the run can
fail.

.. table:: Partition synthesis by lane count, release 1.1 RTL

   ==============================  ===========  ===========
   Figure                          LANES = 2    LANES = 8
   ==============================  ===========  ===========
   Flip-flops                      2,311        3,027
   Logic cells                     27,044       36,614
   Standard-cell area              510,296 um2  634,201 um2
   Correlator                      35,985 um2   140,549 um2
   Peak search                     42,113 um2   62,669 um2
   ==============================  ===========  ===========

The top's synthesis does not change with the lane count, since it reads
the partition as a black box.

5. Not run
==========

Metal density, the phase tolerance between ``cfg_clk`` and ``core_clk``,
flat timing against the Liberty models, and dynamic IR drop and
electromigration were not checked.
