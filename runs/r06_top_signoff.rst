.. ===========================================================================
.. r06_top_signoff.rst : first whole sign-off run of the top
.. ===========================================================================

===================================
R6: first whole sign-off of the top
===================================

1. Run
======

``signoff run signoff/pca_top.toml`` ran every check on the routed top of
run R4 (commit ``357ffeb``), with the partitions as hardened blocks timed
by their Liberty views, on 6 cores.

2. Result
=========

The checks that finished are listed below.

.. code-block:: text

   PASS  lock, design, size, placement, grid, antenna, crossings, equiv, bench
   PASS  parasitics, electrical, slack (48 of 48), corners, macros, coverage
   PASS  exceptions, constrained, clocks, sdc, routing, power, ir, rtl, mutants
   FAIL  structure    6 of 7 items passed
           fail listed: 8 [[allow]] names that match no finding: constant_output
           axi_rdata[21], constant_output axi_rdata[23], ...
   ERROR lvs          11 of 12 items passed
           error inside/pca_channel: nothing shows that this macro is clean
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: %Error:
           pca_corner_turn.sv:306: Assertion failed in
           pca_tb.dut.u_u_channel0.u_corner_turn.a_request_spacing

3. Diagnosis
============

``structure`` failed on an allowance for constant read-data bits that the
routed netlist no longer shows; the allowance was removed from the
configuration after this run.

``lvs`` looks for a run of the partition in which DRC and LVS passed on the
same GDS. The partition's run R5 passed both, but it was written to a
folder of its own, and the top's run looks under ``build/signoff``, where
``make signoff`` writes each level's run.

``gatesim`` fails for the reason of run R5: the partitions' and the top's
RTL assertions judge the random start before the synchronous core reset
acts. It is listed open.

The DRC deck's well rules found one marker, NW.b1 (PWell between NWell
regions of different nets at least 1.8 um), along the full width of one
accumulator bank's edge:

.. code-block:: text

   NW.b1  pca_top  polygon (1969.406,276.33; 1969.92,278.055;
                            2386.56,278.055; 2386.8,276.33)

The rows beside the banks kept only 2 um from them, so a row whose NWell
faces the bank left too narrow a gap. The rows now keep 5 um from the banks
above and below (commit after this run); the DRC run that shows the fix is
still to come.

The IR drop check fed each supply over the top's 149 TopMetal2 pin shapes,
which shows little; the bumps of the chip are not known to the project.
