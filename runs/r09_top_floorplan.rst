.. ===========================================================================
.. r09_top_floorplan.rst : top strip at 60% and its routing
.. ===========================================================================

=============================================
R9: top floorplan at 60%, routing and margins
=============================================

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
