.. ===========================================================================
.. r05_channel_signoff.rst : first whole sign-off run of the partition
.. ===========================================================================

=========================================
R5: first whole sign-off of the partition
=========================================

1. Run
======

``signoff run signoff/pca_channel.toml`` ran every check on the routed
partition of commit ``295617b`` (the core sized for 6.5% growth), with the
testbench of commit ``daa8c98`` for the function checks, on 3 cores in 43
minutes.

2. Result
=========

The verdict was SIGNOFF FAIL: 27 checks passed, ``gatesim`` failed,
``record`` could not run, and ``goals`` is open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1882 s
   PASS  lvs          10 of 10 items passed, 855 s
   PASS  slack        42 of 42 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 2605 s
   FAIL  gatesim      0 of 24 items passed, 2306 s
           fail synth/test=axi: fails from seed1, seed2, ones: %Error:
           pca_col_sched.sv:235: Assertion failed in pca_tb.dut.u_col_sched.a_credit
   OPEN  goals        0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The figures below are from the run's report.

.. table:: Partition figures, run R5

   ================================  ==========================
   Figure                            Value
   ================================  ==========================
   Worst setup slack, both modes     0.000 ns (latch borrowing)
   Worst hold slack                  +0.096 ns (shift, fast)
   Clock latency, ``core_clk``       1.62 ns (slow)
   Clock skew                        0.29 ns
   Port skew                         0.18 ns
   Router and DRC markers            0 and 0
   IR drop                           0.06% (limit 1.5%)
   Power (workload)                  12.4 mW
   Placed cells                      42,130
   Utilization                       62.9%
   Die                               1791.8 x 895.9 um
   Lines and branches covered        100% and 99.7%
   Mutants caught                    93% (all), 85% (control)
   Result latency bound (bench)      88 cycles
   ================================  ==========================

3. Diagnosis
============

Gate simulation runs the partition's netlist inside the top's RTL from
random starts. The core reset is asserted synchronously through 12 stages,
as the specification requires so that the AXI ready outputs fall first. At
a random start the synchronizer holds random values, so for up to 12 cycles
the registers keep their random start while the synchronized reset reads
released. The scheduler's assertion ``a_credit`` then judges a random
credit count at the first clock edge. The RTL bench does not show this,
because it starts every register at zero, so its synchronizers read reset
from the first edge.

The planned fix asserts the core reset asynchronously while every reset port
is low, which only happens at power-up and in a reset of the whole block,
and keeps the synchronous assertion for ``core_rst_n`` alone. It is an RTL
change and is listed as open.

``record`` needs ``runs/signoff.csv``, which a run with ``--record`` writes
once the figures are settled. ``goals`` holds the locked pulse-interval
bound of 128, which is the requirement's figure at ``LANES = 8``; the bench
gives 320, the requirement at ``LANES = 2``.
