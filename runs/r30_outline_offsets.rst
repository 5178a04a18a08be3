.. ===========================================================================
.. r30_outline_offsets.rst : frozen outline and routed ACC offsets
.. ===========================================================================

===================================================
R30: frozen outline and the ACC offsets when routed
===================================================

1. Run
======

Run R30 laid out both levels stage by stage on six threads, from an empty
build folder, with the flow of commit ``ab40e81`` on release 1.4's RTL
(unchanged since commit ``cc8aa57``). It was the first layout of the
project on this machine. The commands were ``make STAGE-LEVEL
NUM_CORES=6`` for each stage in turn, then ``make measure``, ``make
measure-nofill``, ``make check-pins``, ``signoff run signoff/LEVEL.toml
--only slack`` at both levels and ``make skew-report SKEW_RUN=R30``. The
wall time of each stage is given below.

.. table:: Stage times of run R30

   ===============================  ===========  =========
   Stage                            pca_channel  pca_top
   ===============================  ===========  =========
   Synthesis                        12 s         9 s
   Floorplan                        12 s         13 s
   Placement                        15 s         18 s
   Clock tree                       48 s         57 s
   Routing                          23 s         50 s
   Finish (fill, GDS, views)        92 s         118 s
   ===============================  ===========  =========

The layout of both levels took 7 min 47 s, and ``make measure`` and ``make
measure-nofill`` then took 45 s and 36 s. The top's routing includes the
new offset step after detailed routing (10 s). An earlier pass of the same
stages with the flow before that step gave the top's clock tree log of
run R29 to the picosecond, and the partition's sign-off hold slack is run
R29's (0.093 ns).

2. Outline
==========

Both floorplans now take release 1.4's die and core from
``OUTLINE_DIE`` and ``OUTLINE_CORE`` in the level's settings. The release
1.4 flow (commit ``0e3a4ae``) was run on the same RTL in a copy of its own
tree, up to the top's floorplan, and its floorplan DEFs equal run R30's
byte for byte at both levels, so die, core, rows, macros and pins are
release 1.4's. The outline report of the partition now ends as below.

.. code-block:: text

   utilization                                61.6 %
   core                               1728.96 x 854.28 um
   die                                1739.04 x 869.40 um
   die area                                 1.5119 mm2
   SRAM corridor                             471.6 um
   core at 62 %                       1728.96 x 854.28 um
   die at 62 %                        1739.04 x 869.40 um
   die area at 62 %                         1.5119 mm2

The third window buffer of release 1.5 was not in the RTL. Its growth was
stood in for by a buffer growth of 22% in place of 7.5% (``make
floorplan-pca_channel BUFFER_GROWTH=0.22`` in a separate build folder),
which adds 0.080 mm2 to the placed estimate. The table below compares the
two flows.

.. table:: Partition floorplan with 22% growth

   ======================  ===============================  ==============================
   Figure                  Flow of release 1.4              Run R30's flow
   ======================  ===============================  ==============================
   Die                     1807.20 x 903.42 um, 1.6327 mm2  1739.04 x 869.40 um, 1.5119 mm2
   Utilization             62.0%                            67.0%
   ``core_clk`` pin        x = 1738.68 um, 68 um inside     on the east edge
                           the east edge
   Floorplan DEF           differs                          equal to release 1.4's
   ======================  ===============================  ==============================

The old flow grows the die past the specification's 1.62 mm2 and leaves
the planned pins inside it. ``make check-pins`` passed on run R30's routed
DEFs and the partition's abstract (141 and 383 pins as planned, none
moved). ``make check-floorplan`` passed at the partition and failed at
the top only on the die area that ``signoff/pending`` lists.

3. ACC offsets
==============

``make measure`` now reads the slow corner's SPEF for the offsets, as for
the setup margins. On the layout before the offset step it gave ACC bank
7 0.620 ns with fill and 0.560 ns without, where run R29's nominal figure
was 0.605 ns and sign-off's parasitics gave 0.526 ns.

The tree step had left bank 7 at 0.755 ns on placement estimates. Its
head wire runs from the tap at (1842, 1142) um to the delay cell beside
the SRAM's north edge at (2071, 1837) um, 900 um apart. The global route
already led it up the logic column, east over bank 7 on Metal5 to the east
margin, up on Metal4 and back west, 1,505 um in all (683 um of Metal4 and
819 um of Metal5). The other seven head wires were routed within 2% of
their distance. The global-route estimate of the same nets gave bank 7
0.530 ns, but against the routed extraction it overstates the delay of
the head wires by 0.04 to 0.10 ns per mm, too unevenly to aim by.

The flow therefore measures the ACC offsets on the routed wires at the
slow corner's RC without fill, after detailed routing, and resizes the
head, trim and delay cells of a pin outside 0.60 to 0.77 ns (commit
``bad742d``). The lines below are the step's report.

.. code-block:: text

   round 0  u_accum.g_bank[0].u_bank.u_sram.u_macro/A_CLK    0.771 ns  window 0.600 to 0.770 ns  outside
   round 0  u_accum.g_bank[7].u_bank.u_sram.u_macro/A_CLK    0.558 ns  window 0.600 to 0.770 ns  outside
   round 1  u_accum.g_bank[7].u_bank.u_sram.u_macro/A_CLK    0.834 ns  window 0.600 to 0.770 ns  outside
   round 2  u_accum.g_bank[0].u_bank.u_sram.u_macro/A_CLK    0.688 ns  window 0.600 to 0.770 ns  inside
   round 2  u_accum.g_bank[7].u_bank.u_sram.u_macro/A_CLK    0.757 ns  window 0.600 to 0.770 ns  inside

Bank 7's resized head and delay cell took its wire round a path of
1,072 um. Routing the 5 nets of the resized cells again also moved the
wires of 16 other nets, and the router reported no violation. The ACC offsets before and
after the step are compared below (slow corner, ns).

.. table:: ACC offsets of run R30

   ======================================  ==============  ==============
   Figure                                  Before          After
   ======================================  ==============  ==============
   Bank 7, ``make measure``                0.620           0.825
   Bank 7, ``make measure-nofill``         0.560           0.759
   Bank 7, sign-off's parasitics           0.526 (R29)     0.741
   All eight, ``make measure``             0.620 to 0.831  0.747 to 0.827
   All eight, ``make measure-nofill``      0.560 to 0.769  0.685 to 0.759
   All eight, sign-off's parasitics        0.526 to 0.784  0.702 to 0.766
                                           (R29)
   ======================================  ==============  ==============

The clock skew schedule, section 3.4, gives every bank. No other figure of
``make measure`` moved by more than 7 ps, and the top kept its 813 hold
cells (1.49%). Sign-off's slack check passed at both levels, with hold
slack of 0.093 ns in the partition and 0.076 ns at the top.

4. Not run
==========

The whole sign-off, the release bars, DRC, LVS and the routing check of
sign-off were not run, so the rerouted clock nets were judged only by the
router's own check and by sign-off's timing. ``make measure`` failed its
two grid current items, which read sign-off's IR runs, and kept the
setup misses with fill that ``signoff/pending`` lists (-0.095 ns in the
partition, -0.042 ns at the top). The third window buffer was not laid
out.
