.. ===========================================================================
.. r07_r08_reset_and_signoff.rst : block reset, scan output drive, sign-off
.. ===========================================================================

===========================================================
R7 and R8: block reset, scan output drive, whole sign-off
===========================================================

1. R7: both levels after the block reset
========================================

Both levels were rebuilt after the block reset (commit ``f0ef263``). The
partition placed 40,185 cells at 62.9% and routed with no marker. The top
routed with no marker, but its final timing missed setup on the
``smp_clk`` scan chain ends in functional mode:

.. code-block:: text

   Startpoint: u_channel3 (rising edge-triggered flip-flop clocked by smp_clk)
   Endpoint: scan_out[23] (output port clocked by smp_clk)
     0.83 ^ u_channel3/smp_clk (pca_channel)
     4.46 ^ u_channel3/scan_out[5] (pca_channel)   cap 0.16 pF, slew 0.98 ns
     4.92 ^ scan_out[23] (out)
     4.75   data required time
    -0.17   slack (VIOLATED)

Diagnosis: the southernmost partition's scan pins face the die margin, so
the top carries the chain end about 1.3 mm to its port without a repeater,
and inside the partition a smallest buffer drives that wire. The partition
was built for 0.020 pF at every output.

A first fix placed a strong buffer beside every partition output whose net
spans more than 300 um (152 nets). It made the path worse (-0.90 ns),
because no row lies under the southern partition and the buffer was
legalized 900 um away, and it raised the top's hold buffers to 2.04%. It
was dropped. The fix kept (commit ``e3d414f``) builds the partition's scan
outputs for 0.20 pF at a slew of at most 0.4 ns.

2. R8: rebuild and whole sign-off of both levels
================================================

Commit ``af5a383`` (flow and constraints as at ``e3d414f``). The partition:
40,256 placed cells, 62.7% utilization, setup 0.000 ns (latch borrowing),
hold +0.084 ns, no router marker. The top: no negative slack at either
corner (worst setup 0.00 ns), hold +0.091 ns, hold buffers 1.30%.

``signoff run signoff/pca_channel.toml -j 7 --record``:

.. code-block:: text

   PASS  lock design size structure antenna crossings grid equiv placement
   PASS  parasitics electrical corners slack (42 of 42) macros constrained
   PASS  exceptions clocks sdc power lvs routing bench coverage ir rtl drc
   PASS  gatesim (24 of 24) mutants
   OPEN  goals        bench_pulse_interval_cycles: 320 (at most 128)
   SIGNOFF OPEN pca_channel (not signed off): 28 passed; open: goals

``signoff run signoff/pca_top.toml -j 7 --record``, started while the
partition's run was still going:

.. code-block:: text

   PASS  lock design size structure grid placement bench crossings antenna
   PASS  equiv macros parasitics electrical corners slack (48 of 48) coverage
   PASS  exceptions constrained clocks sdc routing power ir gatesim rtl mutants
   ERROR lvs     error inside/pca_channel: nothing shows that this macro is clean
   FAIL  levels  fail pca_channel: no run of its own has judged this GDS
   ERROR drc     error run: klayout exited with -9: no output (extra rules)
   OPEN  goals   bench_pulse_interval_cycles: 320 (at most 128)
   SIGNOFF FAIL pca_top (not signed off): 26 passed; failed: drc, lvs, levels

Diagnosis: ``lvs`` and ``levels`` look for the partition's own run of the
same GDS, which had not finished when the top's run reached them. A second
run of ``lvs`` alone after the partition's run (``--only lvs``, own out
folder) passed 11 of 11 items, inside/pca_channel included. ``levels`` was
not run again. The DRC deck's extra rules were killed after 8,027 s
(exit -9), while a CI run shared the machine; the top's DRC result is
therefore still open, and NW.b1, found in run R6, is not yet shown fixed.

Figures of the project's own measurements (``make measure``, run R8):

.. code-block:: text

   flat setup and hold, both modes, both corners   all >= 0 (worst hold +0.038 ns, shift fast)
   core_clk insertion, port to any register         3.081 ns   (limit 5.1)
   core_clk skew, flat                              0.180 ns   (limit 0.6)
   partition clock pin arrival spread               0.011 ns   (limit 0.15)
   CT offsets                                       0.602 to 0.676 ns (0.7 +- 0.15)
   ACC offsets                                      0.634 to 0.723 ns (0.7 +- 0.15)
   hold buffers                                     0.42% partition, 1.30% top (limit 2%)
   utilization                                      62.7% partition (>= 62), 52.9% top (>= 60, fails)
   channels                                         37.8 um (limit 40)
