.. ===========================================================================
.. r28_eco_rehearsal.rst : ECO rehearsal on release 1.4's partition
.. ===========================================================================

=============================================
R28: ECO rehearsal on release 1.4's partition
=============================================

1. Run
======

Run R28 rebuilt both levels from a clean clone of commit ``ab1903e`` on
4 threads, at lowest priority beside run R29. Its final DEFs are byte for
byte those of run R29, so the rehearsal stands on release 1.4's
databases. ``make eco-rehearsal`` then applied the rehearsal patch with
the ECO scripts of release 1.3, unchanged in form.

2. Change
=========

The patch took the same three cells of spare group 21 as in runs R20 and
R23 and rerouted 8 nets. The fill was set aside while the router worked,
cleared in 8 regions around the rerouted nets (6,084 shapes) and put back
elsewhere unchanged (293,597 shapes). The router reported no violation.

.. code-block:: text

   spare_21_sdfrbpq_0   sdfrbpq   671.28  542.43  register u_peak.done_hold_q$_DFF_PN0_
   spare_21_inv_1       inv       683.52  546.21  gate0 of u_peak.done_q$_DFF_PN0_/D
   spare_21_nor2_0      nor2      685.44  546.21  gate1 of u_peak.done_q$_DFF_PN0_/D
   Worst hold of the change, placement estimate: 0.193 ns at u_peak.done_q$_DFF_PN0_/D

``make eco-rehearsal-pins`` found both levels' pins as planned:

.. code-block:: text

   PASS   DEF build/eco/pca_channel/final.def: 141 pins as planned
   PASS   LEF build/eco/pca_channel/pca_channel.lef (pca_channel): 141 pins as planned
   pins moved: none
   PASS   DEF build/eco/pca_top/final.def: 383 pins as planned
   pins moved: none

3. Sign-off
===========

The partition's ECO configuration gave SIGNOFF PASS with its frozen
check, DRC with the fill rules and hold unchanged at +0.093 ns:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 1706 s
   PASS  slack        42 of 42 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 3793 s
   PASS  mutants      2 of 2 items passed, 5814 s
   SIGNOFF PASS pca_channel_eco: 31 passed; not applicable: rebuilt, levels, faults

The top's ECO configuration was first started beside the partition's
instead of after it, and its power, IR, DRC, LVS and level items stopped
on the partition's missing sign-off report (``macro.report: there is no
file build/signoff/pca_channel_eco/report.json``), while its other 25
items passed, slack included (48 of 48, hold +0.076 ns). It was started
again once the partition's run had ended.

The second run took 59 minutes and passed every item:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 660 s
   PASS  ir           2 of 2 items passed, 1931 s
   PASS  drc          3 of 3 items passed, 2420 s
   PASS  mutants      2 of 2 items passed, 3554 s
   SIGNOFF PASS pca_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

4. Measurements
===============

``make eco-rehearsal-measure`` passed every item apart from the three
setup items at the slow corner's RC with fill that release 1.4 lists in
``signoff/pending`` (partition flip-flop -0.093 ns, top -0.042 ns, flat
-0.093 ns). Flat hold at the fast corner kept +0.065 ns in both modes, and
the grid current items passed at both levels.

5. Not checked
==============

- The ECO's sign-off of the top was run once out of order, and that run
  is not counted.
