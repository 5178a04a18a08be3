.. ===========================================================================
.. r11_release.rst : release bars and the clean rebuild of release 1.0
.. ===========================================================================

================================================
R11 and R12: release bars, rebuild, release 1.0
================================================

1. R11: release bars on the signed-off databases
================================================

Run R10 signed off both levels from one ``make signoff`` on a clean clone of
commit ``ee60a59``. Run R11 judged the same databases, in the same clone
updated to commit ``5c1ff1b`` (the flow of ``ee60a59``), against the release
bars: ``signoff run signoff/NAME.toml --release``, the partition first and
then the top, each with 8 jobs and nothing else on the machine but short
document work. Nothing may be open at a release, and the record check
compares every figure with ``runs/signoff.csv`` (run R10).

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition took 17 min 31 s and the top 18 min 31 s. A release of over
10,000 cells leaves out the kit's extra DRC rules, which is printed at
both levels:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 599 s
           note: black boxes, not checked inside: pca_channel (passed in .../build/signoff/pca_channel/report.json)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

The extra rules passed on the same GDS files in run R10 (27 min at the
top, with the partition a black box). Metal density was not checked at
either level. The figures of R11 equal those of R10, which the record
check confirms.

.. table:: Main figures of R11 (the same databases as R10)

   ===================================  ===============  ===========
   Figure                               ``pca_channel``  ``pca_top``
   ===================================  ===============  ===========
   Verdict, release bars                PASS, 30 checks  PASS, 31
   Worst setup slack, all corners       0.000 ns         0.000 ns
   Worst hold slack, all corners        0.084 ns         0.067 ns
   Hold, fast corner, ``func``          0.084 ns         0.067 ns
   Hold, fast corner, ``shift``         0.123 ns         0.084 ns
   Static IR drop, worst rail           0.083%           0.287%
   Power, typical, workload             12.44 mW         63.24 mW
   Utilization (sign-off's basis)       62.7%            90.6%
   Lines and branches covered           100%, 99.7%      100%, 99.6%
   Mutants caught, all and control      93%, 85%         87%, 85%
   Gate simulation                      24 of 24         24 of 24
   ===================================  ===============  ===========

Sign-off's utilization of the top counts the partitions as macros; the
project's figure, the top's own cells and SRAMs over the core less the
partitions, is 61.1% (``make measure``, run R10).

The survivors of the mutant runs are the twelve that the testbench's
notes list with their reasons. Two of them are weaknesses of the bench:
bit 9 of a channel's pulse counter (512 pulses of one channel) and the
stored CPI count of a channel whose period starts while another's is in
progress. A run for either would change the testbench that runs R10 and
R11 read, so it waits for the next sign-off.

2. Hand-off views
=================

``make handoff`` builds the views of both levels from the databases and
reports of a named run (the Rectorite-PCA integration notes, section 7).
On the databases of run R10 it wrote 11 files a level (426 MB) in 26 s on
two threads, and every one of its checks passed:

.. code-block:: text

   CHECK pca_top.lef: SIZE 2394.24 BY 3666.6 equals the die
   CHECK res_valid: clock-to-output ns slow 4.154..6.047  typ 2.585..3.856  fast 1.717..2.576
   CHECK pca_top: 11 files, headers name run R10, manifest matches
   CHECK pca_top func: views read back, every loaded driver annotated
   CHECK pca_top shift: views read back, every loaded driver annotated

Reading the top's netlist back showed one ``core_clk`` leaf buffer with
no load (finding RF-8). It stays, since no layout change is made for the
release.

The skew report (``make skew-report``) on the same databases gives every
scheduled SRAM clock pin within 0.15 ns of its plan at the slow corner,
and no hold buffer that an offset causes (the Rectorite-PCA clock skew
schedule, section 2). The scan shift simulation passed 6 of 6 chains of
the partition and 30 of 30 of the top on the final netlists.

3. R12: clean rebuild of the release
====================================

Run R12 checked that a clean checkout rebuilds every figure that the README
quotes. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran from a
fresh clone of commit ``0eeb06b``, with an empty build folder and nothing
else on the machine. It built both levels from synthesis to GDS, judged
each against the release bars, and ran the IR budget and every project
measurement, in 51 min 27 s and at most 6.0 GB in one process (exit 0).

.. code-block:: text

   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults
   IR BUDGET PASS
   MEASURE PASSED flat func slow: 10 items, 0 failed
   MEASURE PASSED flat shift fast: 2 items, 0 failed

The rebuilt layout is that of run R10. The synthesized netlist, the top's
final DEF and the partition's LEF and Liberty views have the sha256 that
run R10's sign-off recorded. The two GDS files differ only in the dates of
their library and structure records (221 of 5,358,772 records in the
partition's). All 87 figures of the partition's sign-off report and 89 of
the top's equal those of R10, but for the simulator's run time, and the
80 lines that the IR budget and ``make measure`` print are the same.

.. table:: R10 against R12

   ==============================  ======================  ======================
   Item                            R10                     R12
   ==============================  ======================  ======================
   Commit                          ``ee60a59``             ``0eeb06b``
   Bars                            sign-off, extra DRC     release
                                   rules included
   Verdicts                        PASS, PASS              PASS, PASS
   Report figures, against R10                             simulation time only
   Measurement lines, against R10                          none differ
   Run time                        1 h 5 min               51 min 27 s
   ==============================  ======================  ======================

``make handoff HANDOFF_RUN=R12`` then wrote the views of release 1.0 from
the databases and reports of R12, and every check passed. Not run in R12:
the kit's extra DRC rules (left out at a release, and passed on the same
layout in R10) and metal density at either level.
