.. ===========================================================================
.. r09_top_floorplan.rst : top strip at 60%, routing and sign-off
.. ===========================================================================

=========================================================
R9 and R10: top floorplan at 60%, sign-off of both levels
=========================================================

1. Starting point
=================

In run R8 the top's east strip was 574.6 um wide (a 37.8 um gap to the
partitions, an 80 um logic column, a 40 um bank halo and the 416.64 um
bank), so the routed top reached 52.9% utilization against 60% and the die
was 9.02 mm2 against the 8.8 mm2 goal. Global routing of run R7 left 27
tracks over capacity. In the rebuild of R8's commit at the start of this
run, 23 tracks were over capacity, all in the west die margin beside the
southern partitions:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:ch3_smp_data[10] net:ch3_smp_data[13] ... net:net2453 net:net2455 ...
     comment: capacity:24 usage:26 congestion:2
     bbox = (7.2000, 216.0000) - (14.4000, 223.2000)

The margin holds no rows, so the sample ports' input buffers and hold cells
were placed in the channels between partitions, up to 750 um from their
pins, and each sample wire ran up the margin and back.

2. Layouts tried
================

Each layout was built from the floorplan to GDS on 8 threads (about three
minutes) and judged at global routing. The table gives the deciding change,
the global-route overflow and the figure that decided the next step.

.. table:: Layouts of R9

   ====  ================================================  ========  ===============================================
   Step  Change                                            Overflow  Finding
   ====  ================================================  ========  ===============================================
   A     gap 15.12, halo 10.08, channels 15.12, sample     2,235     vertical, in the logic column beside the banks
         band 10.08 um, one bank stack
   B     two bank stacks, south and north                  n/a       bank datapaths 1.4 mm from their SRAMs, ACC
                                                                     offset out of reach; dropped
   C     A with the top's Metal2 and Metal4 reserve        262       at the corridor mouths and above the stack
         lowered to 0.10 and 0.05
   D     top bank turned to MX, pins to the north          133       hold buffers 2.67%: the 12 um ``smp_clk``
                                                                     trunk buffers did not fit the band
   E     band 15.12, gap 10.08                             333       hold buffers 1.62%
   F     east die margin 40.32 um                          172       corridors open onto the margin
   G     TopMetal1 stripes in pairs, one pair mid-column   217       via stacks cut the column's tracks
   H     bank datapaths fenced into their corridors        2,985     horizontal, inside the corridors; dropped
   I     G with Metal2 0.05 and Metal4 0.00 reserve        49        a diode net crossing the partitions
   J     channels 11.34 um without rows, stripe pair       28        Metal2 at the corridor mouths
         over the bank halo
   K     TopMetal1 stripes at 1.64 um                      n/a       grid check failed; dropped
   L     stripe pitch 146.5 um with a pair in the band,    9         hold buffers 2.04%
         Metal2 reserve 0.00
   M     Metal3 and Metal5 reserve 0.10, hold margin 0.08  6         3 router markers at partition pins
   N     gap 15.12                                         3         2 router markers at partition pins
   O     top wires kept out of the partitions              2         3 router markers at partition pins
   P     sample band 15.36 um (32 sites)                   1         no router marker; kept
   Q     P with Metal5 reserve 0.05                        2         reverted to P
   ====  ================================================  ========  ===============================================

3. Causes and fixes
===================

The logic column beside the bank stack carries the wires from the eight
banks' datapaths, the report reads and the southern partitions' column
buses to the logic north of the stack. Its vertical tracks bind the top.
Three things took tracks from it. The TopMetal1 stripes drop a via stack
onto every Metal1 rail, and three of them stood in the column. The top's
Metal2 and Metal4 reserve kept 10% to 20% of the tracks for pin access in
rows of moderate density. The top bank's pins faced the stack's last
corridor, so its wires joined the others beside the stack. The stripes now
come in pairs about 146.5 um apart, placed so that one pair stands over the
rows under the banks' halo and one in the sample band, the vertical
reserves are zero, and the top bank faces north.

The router markers of steps M to O were Metal3 spacing faults at the
partitions' east pins, 0.38 um inside the partition edge. With a 15.12 um
band the partitions stood half a 0.48 um site off the top's vertical
tracks, so the wires to their pins ran off the tracks. The 15.36 um band
puts them back on the tracks, and no marker was left. Top wires are also
kept out of the partitions, but for the pins, because the router had taken
free tracks inside a partition's abstract (one wire ran 8.5 um inside).

One track over capacity remains, on one Metal5 gcell edge at the mouth of
the third bank corridor (1929.6, 1180.8 um). It was not removed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

4. Result of step P
===================

The project's measurements of the routed top of step P, before the whole
sign-off:

.. table:: Top before and after

   ==============================  ==============  ==============
   Figure                          R8              R9, step P
   ==============================  ==============  ==============
   East strip                      574.6 um        526.6 um
   Die                             9.016 mm2       8.779 mm2
   Utilization, routed             52.9%           61.0%
   Global-route overflow           27 tracks (R7)  1 track
   Router markers                  0               0
   Hold buffers                    1.30%           1.38%
   ``core_clk`` insertion          3.081 ns        3.178 ns
   Flat skew, ``core_clk``         0.180 ns        0.318 ns
   Flat hold, fast corner          +0.038 ns       +0.004 ns
   ==============================  ==============  ==============

The whole sign-off of this layout is in section 5.

5. Whole sign-off of step P
===========================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran from a clean clone
of commit ``d3d9fdd`` with nothing else on the machine. It took 1 h 18 min
and at most 6.0 GB in one process: the partition's run 30 min, the top's 43
min and the measurements the rest.

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1644 s
         note: black boxes, not checked inside: pca_channel (passed in .../pca_channel/report.json)
   FAIL  electrical   15 of 19 items passed, 235 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst port_buffer_712955/A 3.369 ns (at most 2.507)
   SIGNOFF FAIL pca_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS
   MEASURE PASS  flip-flop setup slack, pca_top func         0.193 ns
   MEASURE PASS  latch borrow, pca_top func                  1.166 ns   limit 3.588 ns, 30.3% of the 3.846 ns open phase

The partition is signed off. The top's DRC, extra rules included, finished
in 27 min alone, with the partition as a black box that its own run had
passed, and found nothing, so the NW.b1 marker of run R6 is gone. In runs
R6 and R8 the deck ran over the merged GDS and its extra rules were killed
for want of memory beside other runs. A probe of R8's layout with four jobs
beside the floorplan runs of this record kept one part of the extra rules
at 15.6 GB after 95 min, when it was killed; the other five parts took 41
to 70 min and up to 10.1 GB each.

The one failure is a slew of 3.4 ns at the input of the ``scan_out[29]``
port buffer, 1.9 mm from the end of the top's ``cfg_clk`` scan chain near
the AXI registers. Timing repair after global routing had left that wire
behind an ``sg13g2_inv_4``, and the flow's estimate kept it within the
limit. The fix (commit ``ee60a59``) puts a repeater at the middle of every
wire of over 1000 um from a top cell into an output port buffer (two wires).
A partial sign-off (electrical, slack, routing, clocks, sdc) of the fixed
layout passed. The same commit pads the outputs' hold in shift mode by 0.3
ns in the flow, because the flat measurement, which counts the shift budgets
from the mean arrival over the partitions' registers too, had missed output
hold by 3 ps on ``axi_rdata[12]`` at the fast corner.

The margins that latch borrowing hides, at the slow corner, are below.

.. table:: Setup margins apart from borrowing (run R9)

   ===========  =====  =========  ==============  ========  =====================  ============
   Level        Mode   Flip-flop  Partition pins  SRAM      Largest borrow         After borrow
   ===========  =====  =========  ==============  ========  =====================  ============
   pca_channel  func   0.459 ns   n/a             4.529 ns  1.361 ns, 35% of open  1.584 ns
   pca_channel  shift  28.33 ns   n/a             no check  1.361 ns, 7% of open   33.89 ns
   pca_top      func   0.193 ns   0.725 ns        1.173 ns  1.166 ns, 30% of open  0.597 ns
   pca_top      shift  27.03 ns   26.79 ns        no check  1.166 ns, 6% of open   32.85 ns
   ===========  =====  =========  ==============  ========  =====================  ============

In shift mode the SRAMs are disabled (``A_MEN`` held low), so their setup
checks do not apply. The static drop, with the top fed at its TopMetal2
strap ends and the partition at the top's vias onto its pins, is below.

.. table:: Static IR drop, typical corner, testbench workload (run R9)

   ==============================  ==========  ==========
   Figure                          VDD         VSS
   ==============================  ==========  ==========
   Partition, own                  0.083%      0.073%
   Top, worst                      0.29%       0.28%
   Top at a partition, worst       0.067%      0.061%
   Top at a partition plus own     0.150%      0.134%
   ==============================  ==========  ==========

6. R10: signed-off run
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran again from a clean
clone of commit ``ee60a59``, with nothing else on the machine, in 1 h 5 min
and at most 6.2 GB in one process. Both levels passed, and so did the IR
budget and every project measurement (exit 0).

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS
   REPEATER 2 wires into output port buffers

The figures of R10 that differ from R9 are below. The partition's are those
of R9.

.. table:: Top, R9 and R10

   ==============================  ==================  ==================
   Figure                          R9                  R10
   ==============================  ==================  ==================
   Sign-off verdict                FAIL, one slew      PASS
   Hold, partition views           +0.049 ns           +0.067 ns
   Flat hold, fast corner          -0.003 ns           +0.071 ns
   Hold buffers                    1.38%               1.82%
   Utilization, routed             61.0%               61.1%
   Flip-flop setup, func           0.193 ns            0.121 ns
   SRAM setup, func                1.173 ns            0.829 ns
   Largest borrow, func            1.166 ns (30%)      1.162 ns (30%)
   Slack after borrowing, func     0.597 ns            0.599 ns
   ACC offsets                     0.613 to 0.704 ns   0.602 to 0.696 ns
   ``core_clk`` insertion, flat    3.178 ns            3.192 ns
   Flat skew, ``core_clk``         0.318 ns            0.318 ns
   Static drop, worst              0.29%               0.29%
   ==============================  ==================  ==================

The hold buffers rose with the 0.3 ns shift pad on the outputs, and stay
within 2%. Not run: the release bars (``--release``), the hand-off views
and a CI run of ``ee60a59`` before this record.
