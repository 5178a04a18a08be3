.. ===========================================================================
.. r31_r33_release_1_5.rst : repaired function in one new layout
.. ===========================================================================

===============================================
R31 to R34: release 1.5 in one new layout
===============================================

1. Changes
==========

Release 1.5 changes the RTL in five places, each with a testbench run
that fails on release 1.4's RTL and passes on release 1.5's, and keeps
the outline and every pin of release 1.4.

.. table:: RTL changes of release 1.5

   =================================  ==========================================  ===============================
   Change                             Cause                                       Test
   =================================  ==========================================  ===============================
   Correlation over samples 8 to 39,  the reference walked: a window equal to     phase ``steady`` of run
   full-precision lag power, lag 8    its source was estimated off zero, and      ``first_pulse``, model property
   wins ties, zero phase unrotated    each update moved the reference by it       test
   Three window buffers               windows with gaps at the rated interval     phase ``gaps`` of run
                                      were dropped                                ``overload``, partition bench
                                                                                  run ``gaps`` (LANES = 8)
   No block-reset clear, resets       the ready outputs and ``res_valid`` fell    phase ``block_reset`` of run
   asserted on edges of their own     between clock edges, and the register file  ``axi``, the reset edge
   clocks                             and capture registers were cleared while    probe
                                      a running domain sampled them
   AXI outputs cleared at once by     BVALID and RVALID stayed high for two       the reset monitor of every run
   ``cfg_rst_n``                      edges of the AXI reset (review RF-5)
   Release judged against the shown   an assertion rejected a release while       partition bench run
   ``cpi_ready``                      ``cpi_ready`` was low, and such a release   ``release``
                                      could free a buffer that had just filled
   =================================  ==========================================  ===============================

The flow keeps release 1.4's outlines from committed settings, measures
the scheduled offsets at the slow corner's RC, and resizes the ACC offset
cells on the routed top (run R30). Only the first 2 um of a partition pin
wire join its port in the abstract (section 2).

2. R31: the top's global route at a partition pin
=================================================

Run R31 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``80c11d2`` with an empty build folder. The
partition routed without a router marker, but the top's global route
stopped with congestion (GRT-0116) on four nets:

.. code-block:: text

   Metal3    437857    52843    12.07%    1 / 0 / 20
   net2650 ( u_channel1 scan_out[5] ) ( rebuffer7783 A )
   net2656 ( u_channel2 scan_out[5] ) ( output2656 A )
   net2663 ( u_channel3 scan_out[5] ) ( output2663 A )
   net2667 ( u_channel0 scan_out[5] ) ( rebuffer7773 A )

Each overflowed five gcells of Metal3 (capacity 0) from 28 um inside the
partition to 8 um outside it. The partition's router had taken the wire
from ``scan_out[5]`` to two more tracks within 0.6 um of the edge and on
for 25 um inside, and the whole wire was the pin's port in the abstract,
so the top's router entered the port at its far end and crossed the
partition's blocked gcells to it. In the development run on six threads
the same pin's wire stayed on its own track and routed. Commit
``867790e`` joins only the first 2 um of a pin wire to the port, and the
rest stays under the obstruction, which is still cut back to the layer's
spacing from the port (the abstract check passes, 0 of 141 pins too close).
The top then routed with the partition of R31 unchanged.

The run was stopped during the partition's sign-off, because the
review of the release 1.5 plan found the AXI valid outputs high during the
AXI reset (RF-5), which changed the RTL (commit ``c7f34d9``).

3. R32: whole sign-off
======================

Run R32 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``c7f34d9`` with an empty build folder. Both levels
routed with no router marker, and every ACC offset came inside the routed
window in two rounds of the offset step. The partition gave SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2117 s
   PASS  gatesim      24 of 24 items passed, 2700 s
   PASS  mutants      2 of 2 items passed, 2811 s
   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's release bar (``signoff run signoff/pca_channel.toml -j 6
--release``, on the same databases, beside the top's sign-off) gave
SIGNOFF PASS with 30 checks. The top failed two items:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 249 s
         fail reset/core_rst_n: smp_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 4 items passed, 2897 s
         fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1163.52, 1767.15) in pca_top

Without the block reset, ``smp_rst_n`` reaches only the partitions, so the
top's reset crossing entry no longer matched it (commit ``0040f49``). The
kit's global Metal2 density stood at 34.783%, 17,876 um2 short: each
partition, with about 83,000 um2 more cells, holds 282,120 um2 of Metal2
fill against 332,838 um2 in release 1.4. The top's SRAMs kept fill 10 um
off, their placement halo, and now keep it 2 um off as the partitions'
edges do (commits ``25ff3aa`` and ``ee1513e``). The first form of that
setting reached the partition's fill through the top's prerequisites and
refilled it in a scratch rebuild; the partition was filled again with its
own setting and its final DEF then equalled run R32's. The run was stopped
during the top's mutants.

4. R33: the top refilled and signed off
=======================================

Run R33 rebuilt the top from its floorplan with ``make finish-pca_top
NUM_CORES=8`` at commit ``ee1513e`` in R32's build folder, with R32's
partition unchanged. The top's Metal2 fill rose from 442,542 to 463,934
um2, and the project's density script gave 35.04% global Metal2. The top
was signed off with ``signoff run signoff/pca_top.toml -j 4 --record`` and
its release bar ran beside it (``--release``, on the same databases).

The top's sign-off passed 21 checks before the machine ran out of memory
with three sign-offs running (the top's record run, its release bar and
the partition's second sign-off below) and killed it:

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  bench        18 of 18 items passed
   ERROR lvs          11 of 12 items passed
         error inside/pca_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The kit's density rules had found nothing (Metal2 global density passes),
while the other DRC decks, gate simulation and mutants had not finished.
The top's worst hold slack was +0.022 ns (fast corner, func). The LVS
error came from the scratch refill of section 3, which wrote the
partition's GDS again: the layout is the same (its DEF equals R32's, and
the two GDS files differ in 880 bytes of structure dates only), but the
bytes are not those that the partition's sign-off had judged. The
partition was therefore signed off again on that file (``signoff run
signoff/pca_channel.toml -j 6``): SIGNOFF PASS, 30 checks, with the
record check matching R32's figures. A release bar of the top, started
after it (``--release``, alone with the partition's sign-off), passed 15
checks, slack among them, and was stopped unfinished in its DRC. R33 did
not sign off the top; run R34 did, on the same layout (section 5).

The project's measurements on R33 (``make measure`` with fill, ``make
measure-nofill`` without) are listed below where they changed or miss.

.. table:: Measurements of run R33

   ============================================  ==================  ==================
   Item                                          With fill           Without fill
   ============================================  ==================  ==================
   Partition flip-flop setup, slow corner's RC   +0.024 ns           +0.138 ns
   Top flip-flop setup, slow corner's RC         -0.311 ns (miss)    -0.138 ns (miss)
   Flat hold, fast corner's RC, func             +0.017 ns           +0.001 ns (miss)
   Flat hold, fast corner's RC, shift            +0.017 ns           +0.001 ns (miss)
   Top hold cells                                1.99 %, 922 cells   same
   Partition hold cells                          0.31 %, 155 cells   same
   ACC offsets                                   0.730 to 0.827 ns   0.634 to 0.737 ns
   CT offsets                                    0.677 to 0.758 ns   0.652 to 0.726 ns
   ``core_clk`` insertion, flat                  3.454 ns            n/a
   Utilization, partition (routed)               67.8 %              n/a
   ============================================  ==================  ==================

With sign-off's slow parasitics (``make skew-report SKEW_RUN=R33``) the
ACC offsets are 0.662 to 0.768 ns, bank 7 at 0.694 ns. The grid current
items of the top could not be judged, because the top's sign-off did not
reach its IR check. The top's flip-flop setup miss is on
``u_fft.u_twiddle2.rounded_im[18]`` from ``factor_im[2]``, a path inside
the top that sign-off's slack check passes. ``make setup-trace`` (commit
``62ca0f8``, on R33's databases, make measure's SPEF and the top's sign-off
parasitics) times the top four times:

.. table:: Top setup at the slow corner, by cell library and parasitics

   ==========================================  ==========  ===========  ==============
   Cell library / parasitics                   Worst       Total neg.   Twiddle path
   ==========================================  ==========  ===========  ==============
   kit (0.1.4) / make measure's, fill kept     -0.311 ns   -5.629 ns    -0.311 ns
   kit (0.1.4) / sign-off's                    -0.002 ns   -0.002 ns    -0.002 ns
   platform copy (0.1.3) / make measure's      -0.007 ns   -0.007 ns    -0.007 ns
   platform copy (0.1.3) / sign-off's           0.000 ns    0.000 ns    +0.295 ns
   ==========================================  ==========  ===========  ==============

The flow and ``make measure`` read the kit's cell library, revision 0.1.4;
sign-off reads the flow platform's copy, revision 0.1.3. Each of the two
differences costs the twiddle path about 0.30 ns. With neither, the
worst path is a latch of the FFT's delay lines at zero slack (time
borrowed), and sign-off's own timer reads the twiddle path at +0.317 ns.
The flat hold miss without fill is one scan input,
``u_accum.sum_register[26]`` from ``spare_04_sdfrbpq_0``.

CI from a clean clone of commit ``de7e525`` with an empty HOME passed 23
steps with none failed, in 50 min 46 s beside the sign-off runs.

A clean clone of commit ``ee1513e`` with an empty build folder (``make
finish-pca_top NUM_CORES=8``) gave final DEFs equal to R32's partition and
R33's top byte for byte.

5. R34: both levels rebuilt and signed off
==========================================

Run R34 was ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``362f70b`` (flow of ``ee1513e``: no flow, RTL,
constraint or sign-off configuration file changed between them) with an
empty build folder, alone on the machine. Both final DEFs and netlists
equal R32's partition and R33's top byte for byte. It ran from 17:52 to
19:33, the partition's sign-off first (38 minutes) and the top's after it
(61 minutes, four jobs):

.. code-block:: text

   SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        48 of 48 items passed, 1562 s
   PASS  lvs          11 of 11 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 2211 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  gatesim      24 of 24 items passed, 2726 s
   PASS  mutants      2 of 2 items passed, 3628 s
   SIGNOFF PASS pca_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   IR BUDGET PASS

The partition's record equalled R32's figure for figure. The top's
figures (``runs/signoff.csv``): setup met at every corner and mode, hold
+0.022 ns (fast corner, func, ``scan_in[23]`` to ``u_channel3/scan_in[5]``),
static drop 0.566% on VDD and 0.230% on VSS against 1.5%, 67.37 mW
typical on the workload, cell area 540,844 um2, lines 100% and branches
99.65% (570 of 572), mutants 26 of 30 caught (86.7%, 4 more proved
equivalent) and 18 of 20 control mutants (90%), LVS over 101,707
instances with no fault, DRC with no marker over 862 rules and the
density rules. Gate simulation passed all twelve runs from four starting
states each, on the synthesised and the final netlist. The IR budget of
each partition pin, top drop and the partition's own added, is at most
1.789 mV (0.149%) against 3%.

The release bars ran on the same databases, the partition's beside the
top's sign-off and the top's after the partition's bar (``signoff run
signoff/NAME.toml --release``, six and four jobs, each with its own
``--out``):

.. code-block:: text

   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pca_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's measurements on R34 (``make measure`` within ``make
signoff``, and ``make measure-nofill``) gave R33's figures: the top's
flip-flop and flat setup at the slow corner's RC, -0.311 ns with fill and
-0.138 ns without, and flat hold at the fast corner without fill, +0.001
ns (``core_clk``, ``scan_clk``) and +0.009 ns (``smp_clk``) against the
+0.011 ns floor, miss, as listed in ``signoff/pending``; every other item
passed, the grid current items of both levels among them (18 and 22
items, read on sign-off's IR). ``make setup-trace`` gave section 4's
table unchanged. ``make skew-report SKEW_RUN=R34`` gave the offsets of
section 4 (ACC 0.662 to 0.768 ns, CT 0.652 to 0.744 ns with sign-off's
slow parasitics).

``make handoff HANDOFF_RUN=R34`` matched the 43 and 48 inputs of the
two sign-off reports by their sha256, wrote each level's views, read them
back in both modes and checked both hand-off LEFs against the pin plan:

.. code-block:: text

   PASS   LEF build/handoff/pca_channel/pca_channel.lef (pca_channel): 141 pins as planned
   PASS   LEF build/handoff/pca_top/pca_top.lef (pca_top): 383 pins as planned
   CHECK res_valid: clock-to-output ns slow 3.674..5.564  typ 2.288..3.557  fast 1.518..2.374

The shift simulation of the routed netlists passed every chain (``make
scan-shift-pca_channel``: 6 of 6; ``make scan-shift-pca_top``: 30 of 30)
and the four-state check after reset (``make xcheck``) 28 of 28.

``make hold-classes HOLD_RUN=R34`` sorted the top's 922 hold cells (656
chains) by repaired path. 771 cells (8,643.8 um2, 1.60% of the cell area)
are surplus: every view and mode keeps the +0.011 ns floor with a 0.010
ns guard without them. Most repair the sample inputs to the partitions
(191 cells) and the partitions' outputs to top registers (195 cells),
whose paths keep the floor in every view and mode without them. They
were not removed: that is a new
layout or an ECO, and the released layout keeps them.


CI from a clean clone of commit ``00fbcc1`` (release 1.5) with an empty
HOME and an empty build folder passed 23 steps with none failed, in 26 min
25 s, alone on the machine.
