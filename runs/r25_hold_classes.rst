.. ===========================================================================
.. r25_hold_classes.rst : hold cells of the top of run R22 by repaired path
.. ===========================================================================

==============================================
R25: hold cells of the top by repaired path
==============================================

1. Run
======

Run R25 is an analysis of the routed top of run R22 (release 1.3), whose
936 hold cells take 11,011.6 of 551,361.7 um2 of standard-cell area
(1.997%). No layout was changed. The kept build of run R22 was only read,
and the scripts of commit ``70650ee`` ran on it with four threads:

.. code-block:: text

   make hold-classes HOLD_BUILD=<build of R22> HOLD_RUN=R22 NUM_CORES=4
   make hold-surplus HOLD_BUILD=<build of R22> NUM_CORES=4
   make probe-hold-surplus HOLD_BUILD=<build of R22> NUM_CORES=4

``flow/hold_classes.tcl`` finds the worst hold path through every hold cell
at the fast corner, in both modes and in five views, and the slow-corner
setup slack through the same cell. ``flow/hold_summary.tcl`` joins cells
that drive one another into chains (662 chains), classes each chain by the
worst of its root's paths, and estimates which cells can go. The views
differ in libraries and parasitics, as the table below gives.

.. table:: Views of run R25

   ==================  ==========  ======================  ==================================
   View                Design      Cell libraries          Parasitics
   ==================  ==========  ======================  ==================================
   ``top``             top alone,  flow platform's copy,   sign-off's, min RC, no fill
                       partition   as sign-off reads
                       views
   ``flat``            flat        flow platform's copy    sign-off's of both levels
   ``flat_kit``        flat        the kit's               sign-off's of both levels
   ``measure``         flat        the kit's               ``make measure``'s, nominal, fill
   ``measure_nofill``  flat        the kit's               ``make measure-nofill``'s, nominal
   ==================  ==========  ======================  ==================================

Each view reproduces the figures that it stands for. The ``top`` view
gives sign-off's worst top hold, +0.036 ns in both modes, and the two
``measure`` views give ``make measure``'s flat figures exactly.

.. code-block:: text

   HOLD WORST core_clk top.func           0.036 ns
   HOLD WORST core_clk measure.func       0.014 ns
   HOLD WORST smp_clk  measure.func       0.095 ns
   HOLD WORST core_clk measure_nofill.func  -0.003 ns
   HOLD WORST smp_clk  measure_nofill.func   0.052 ns
   HOLD WORST core_clk flat_kit.func      0.007 ns
   HOLD WORST smp_clk  flat_kit.func     -0.004 ns

2. Classes
==========

A chain is classed by its root's worst path: start and end kind, start
and end clock, scan or functional, and the port or partition pin. The
report ``build/hold/hold_classes.rpt`` holds 115 classes. They fall into
the twelve groups below, ordered by area. The worst slack is the lowest
of all views and both modes, with the chain in place.

.. table:: Hold cells of the top of run R22 by repaired path

   =======================================  ======  =====  ========  ======  ======  ==========  ===========
   Group                                    Chains  Cells  um2       Share   Worst   Chain       Setup, slow
                                                                             (ns)    delay (ns)  (worst, ns)
   =======================================  ======  =====  ========  ======  ======  ==========  ===========
   Scan data between top registers          156     233    2,342.4   0.425%  0.041   0.135       1.254
   Partition outputs to top registers       102     116    1,545.9   0.280%  0.273   0.167       5.170
   AXI inputs                               48      131    1,506.0   0.273%  0.255   0.329       28.118
   Sample inputs to partitions              137     137    1,404.3   0.255%  0.305   0.103       29.208
   ``cfg_clk`` and ``core_clk`` crossings   62      111    1,373.5   0.249%  0.194   0.272       0.802
   Result stream outputs                    65      70     1,097.7   0.199%  0.246   0.263       2.884
   AXI outputs                              37      58     938.0     0.170%  0.392   0.386       29.615
   Functional paths between top registers   41      56     528.0     0.096%  0.063   0.112       0.794
   Scan chain ports                         10      20     230.4     0.042%  -0.004  0.249       1.739
   ``res_ready``, reset input, SRAM pins    4       4      45.4      0.008%  0.230   0.126       3.931
   Total                                    662     936    11,011.6  1.997%
   =======================================  ======  =====  ========  ======  ======  ==========  ===========

The chain delay is the mean over the group of the delay that the chain's
own cells add to its worst path, each cell with the wire after it. Setup
at the slow corner does not limit any of these paths. The inputs' and
outputs' chains serve scan shift (``scan_clk``) as much as the functional
mode, because in shift every port is timed against the tester at 0.0 ns.
No hold cell repairs a path from a top register into a partition input.

3. Surplus
==========

The surplus is counted cell by cell. A cell is taken out when its own
delay fits in the room of every path through it over +0.011 ns, in every
view and mode, and that room is then shared with the cells above and
below it in its chain and with the hold cells on the same traced paths.
Each path also keeps a guard of 10 ps, because taking a cell out changes
the slew into the next stage: without the guard, one chain (``hold14558``,
``u_fft`` to ``u_accum``) read +0.003 ns with its cells out. The estimate
was checked by timing every view with all the surplus cells given no
delay, their pins and wires left in place:

.. code-block:: text

   HOLD PASS top.func         764 cells taken out, worst path through them 0.042 ns, 0 under 0.011 ns
   HOLD PASS flat_kit.func    764 cells taken out, worst path through them 0.014 ns, 0 under 0.011 ns
   HOLD PASS measure.func     764 cells taken out, worst path through them 0.025 ns, 0 under 0.011 ns
   HOLD PASS measure_nofill.func 764 cells taken out, worst path through them 0.018 ns, 0 under 0.011 ns
   hold-surplus: 764 cells out, every view keeps 0.011 ns

Every clock's worst hold stayed where it was, apart from ``cfg_clk``,
which fell from +0.124 to +0.096 ns at the lowest. ``make
probe-hold-surplus`` takes every hold cell out, and the check then fails
in every view, with 80 to 305 cells on paths under the floor.

The surplus is given below for two sets of views. Sign-off's set holds
the ``top`` and ``flat`` views. The full set adds the kit's libraries and
``make measure``'s nominal parasitics, which hold the result stream
outputs and part of the crossings.

.. table:: Surplus of hold cells by group, run R22

   =======================================  ===========  ===========  ===========
   Group                                    Full set     Full set     Sign-off's
                                            (cells)      (um2)        set (um2)
   =======================================  ===========  ===========  ===========
   Scan data between top registers          218          2,164.6      2,257.5
   Partition outputs to top registers       116          1,545.9      1,545.9
   AXI inputs                               93           885.4        885.4
   Sample inputs to partitions              137          1,404.3      1,404.3
   ``cfg_clk`` and ``core_clk`` crossings   67           655.0        851.1
   Result stream outputs                    5            36.3         1,097.8
   AXI outputs                              58           938.0        938.0
   Functional paths between top registers   53           491.7        528.1
   Scan chain ports                         14           152.4        159.7
   ``res_ready``, reset input, SRAM pins    3            29.1         29.1
   Total                                    764          8,302.7      9,696.2
   =======================================  ===========  ===========  ===========

The full set's surplus is 1.506% of the 551,361.7 um2 and leaves 172 hold
cells (2,708.9 um2, 0.491%). Sign-off's set gives 1.759% and leaves
1,315.4 um2 (0.239%). The release asks for at most 1.8% at the top, so
1,087.1 um2 of the 11,011.6 um2 must go, and the full set's surplus is 7.6
times that.

The groups where the repair is larger than the path needs:

- AXI outputs and the shift output pad. Every one of the 58 cells is
  surplus. Their chains add 0.386 ns on average, and the paths keep at
  least 0.392 ns with them. In shift mode the flow pads the outputs' hold
  by ``SHIFT_OUTPUT_HOLD_PAD`` (0.30 ns), because flat timing counted the
  shift budgets from a mean ``scan_clk`` arrival 0.26 ns after the top's
  registers (run R9). Since the top's registers are balanced to the
  partitions' mean, the flat reference no longer lies later: flat shift
  slack on the AXI outputs is 0.010 ns above the top view's, and on
  ``res_data`` 0.039 ns above it. The same pad built the 70 cells on the
  result stream outputs, where the functional check at 0.0 ns (kit
  libraries, min RC) still needs 65 of them.
- AXI write-address inputs, which release 1.3 noted as surplus. The
  20 cells (10 chains, 288.5 um2) keep 0.277 ns or more with their chains,
  but the chains add 0.380 ns on average, so the paths need most of them.
  13 cells (174.2 um2) can go. The other AXI inputs are alike: 93 of 131
  cells.
- Partition outputs to top registers (``col_data``, ``sts_*``). All 116
  cells are surplus. The paths keep at least 0.273 ns, and the chains add
  0.167 ns on average and 0.256 ns at most.
  The partition's fast view reads these paths 0.015 ns slacker than the
  flat design on average (0.007 to 0.037 ns), so the view is optimistic,
  but by far less than the repair.
- Sample inputs to partitions. All 137 cells are surplus. The worst path
  keeps 0.305 ns in shift mode and 0.533 ns in the functional mode, and
  the chains add 0.103 ns on average and 0.243 ns at most.
- Scan data between top registers and the functional paths between top
  registers: 271 of 289 cells, with paths at 0.041 ns and more.
- Crossings between ``cfg_clk`` and ``core_clk``: 67 of 111 cells. The
  rest are needed against the 0.20 ns inter-clock hold uncertainty, which
  stays.

4. Worst paths
==============

Sign-off's worst top hold path (+0.036 ns, both modes) runs inside the
top, from ``u_power.out_power[4]$_DFF_PN0_`` to the scan data pin of
``u_accum.g_bank[5].u_bank.read_value[16]$_DFF_PN0_``, on one clock
(``core_clk``, or ``scan_clk`` in shift). It is a scan stitch with no hold
cell on it, and its capture clock comes behind the accumulator's clock
gate and the delay chain of the ACC offset, 0.18 ns after the launch.

.. code-block:: text

   1.2393  clock network delay (propagated), u_power.out_power[4]$_DFF_PN0_/CLK
   1.3716  data arrival time, u_accum.g_bank[5].u_bank.read_value[16]$_DFF_PN0_/SCD
   1.4198  clock network delay (propagated), capture
  -0.0420  clock reconvergence pessimism
   0.0361  slack (MET)

The flat worst hold path of ``make measure`` (+0.014 ns with fill,
-0.003 ns without, both modes) is a different path of the same kind:
``u_power.out_valid$_DFF_PN0_`` to the scan data pin of
``u_accum.select[6]$_DFF_PN0_``, inside the top, on one clock and
without a hold cell. Neither path is a partition boundary or a crossing.
The flat view with sign-off's libraries and parasitics gives sign-off's
path at +0.036 ns, and the kit's libraries on the same parasitics give it
+0.007 ns.

The worst partition-boundary path is ``scan_in[23]`` into
``u_channel3/scan_in[5]``, the start of channel 3's ``smp_clk`` chain,
timed in the functional mode. Its one hold cell (``hold12068``, 0.038 ns)
leaves it at +0.102 ns in the top view, +0.025 ns flat and -0.004 ns flat
with the kit's libraries. The partition's view reads it 0.077 ns slacker
than the flat design, because the view's input capacitance at that pin
slows the top's small input buffer (0.212 against 0.163 ns).

5. Cause and fix by class
=========================

a. Partition boundary. The partition's views are optimistic at the fast
   corner on its outputs (by up to 0.037 ns) and at ``scan_in[5]`` (by
   0.077 ns). The outputs carry 0.27 ns or more and need nothing. For
   ``scan_in[5]`` the fix is to move the repair into the partition, which
   uses 0.45% of its 2%, by setting the minimum input delay of
   ``scan_in[5]`` in the partition's functional constraints, now 0.0 ns
   counted from the mean ``smp_clk`` register arrival, to -0.25 ns. Flat, the top's
   shortest feed reaches the pin 0.22 ns before the capture register's
   clock, and the top counts the port from the partition's ``smp_clk``
   pin, not from its registers. The other partition pins need no change
   for hold.
b. Margin larger than the path needs. The fix is to set the shift output
   pad to 0, which the flat shift figures above support, and to run
   ``make hold-classes`` and ``make hold-surplus`` again on the routed top
   without it. The remaining surplus (sample inputs, partition outputs,
   scan data, AXI inputs) is taken out after routing, only as ``make
   hold-classes`` lists it from sign-off's min-RC extraction, and each
   removal list must pass ``make hold-surplus``. Lowering
   ``HOLD_SLACK_MARGIN`` is not the fix, since 0.05 ns gave more cells
   than 0.07 ns in run R21.
c. Crossings and inputs. The ``cfg_clk`` to ``core_clk`` paths keep the
   0.20 ns hold uncertainty of the specification's 0.15 ns pin spread,
   the AXI inputs their 0.0 ns minimum from the ``cfg_clk`` mean
   arrival, the sample inputs 0.8 ns from the partition's ``smp_clk``
   pin, and the scan ports the tester's 0.0 ns. None of these is made
   kinder. Their surplus above is room over those constraints.

6. Not checked
==============

- No cell was removed from a database. The check gives each surplus cell
  no delay and keeps its pins and wires, so the driver still sees the
  cell's input, and no extraction of a changed layout was timed.
- The timing that made the flow place each chain was not traced. The
  repair after the tree started at ``axi_rdata[27]`` at -0.271 ns, which
  the shift pad explains, and placed 424 cells. The repair after global
  routing placed 510 at its 0.07 ns margin. Placement estimates on the
  final layout give the chains about the slack of the routed extraction
  (``res_data[1]`` +0.409 ns, ``scan_in[23]`` +0.103 ns), so the
  extraction alone does not explain the surplus of the sample inputs and
  the partition outputs.
- ``make measure`` reads the kit's cell libraries and sign-off the flow
  platform's copy. On the same min-RC parasitics the kit's libraries give
  0.029 ns less on sign-off's worst path and put flat hold at +0.007 ns
  (``core_clk``, ``scan_clk``) and -0.004 ns (``smp_clk``), under the
  +0.011 ns floor. A gate at that floor with min-RC extraction will fail
  on run R22 unless both read one library.
- The partition's views were those of run R22, extracted at nominal RC.
