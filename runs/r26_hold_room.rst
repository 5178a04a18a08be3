.. ===========================================================================
.. r26_hold_room.rst : hold room and margins at each corner's RC
.. ===========================================================================

==================================================
R26: hold room and margins at each corner's RC
==================================================

1. Runs
=======

Run R26 is the set of development runs that settled the repair settings
of release 1.4. Each built both levels from the floorplan to GDS in a
working copy on 3 to 6 threads (6 to 8 minutes a build), and then ran
``make measure`` and ``make measure-nofill`` with the extraction of each
corner's RC (run R24). Sign-off was not run on them. The runs started
from release 1.3's flow with the pin plan, so the partition built without
a change of settings equals release 1.3's cell for cell.

2. Hold cells of the top
========================

Run R25 found that the 58 hold cells on the AXI outputs and most cells on
the other ports and the partition outputs kept 0.27 to 0.54 ns above what
their paths need at the fast corner's RC. The largest single cause is the
0.30 ns that the flow added to the outputs' hold in scan shift, which
stood for a difference of 0.26 ns between flat timing and the top's own
view in run R9. Flat timing now reads the shift outputs 0.010 ns (AXI) and
0.039 ns (``res_data``) above the top's view, so the pad was removed. The
repair after the tree then starts from -0.151 ns on a ``cfg_clk`` to
``core_clk`` crossing instead of -0.271 ns on ``axi_rdata[27]``, and it
placed 295 cells instead of 425 (the repair after global routing placed
514 against 510).

Without the pad, flat timing found one path under the floor: the spare
flip-flop at the end of the top's chain 25 into ``scan_out[25]``, +0.006 ns
with fill. The top alone reads the same path at +0.045 ns, because it
counts the output budget from a different mean register arrival, so
raising the top's hold margin from 0.07 to 0.12 ns left it at +0.008 ns
while adding 60 cells. The top's own scan outputs (``scan_out[24]`` to
``scan_out[28]``) are therefore padded by 0.05 ns in both modes in the
flow (``flow/timing_modes.tcl``), and the margin stays at 0.07 ns.

.. table:: Development runs of the top's hold repair

   ====================================  =========  =====  ============  ============  ============
   Settings                              Hold       Hold   Flat hold,    Flat hold,    Flat hold,
                                         cells      share  fast, fill    fast, none    shift, fill
   ====================================  =========  =====  ============  ============  ============
   Release 1.3 (run R22, R24's RC)       936        2.00%  -0.002 ns     -0.017 ns     -0.002 ns
   No shift pad, nominal views           824        n/a    not run       not run       not run
   No shift pad, corner views            612        1.36%  +0.006 ns     +0.016 ns     +0.027 ns
   As above, hold margin 0.12 ns         672        1.48%  +0.008 ns     +0.011 ns     +0.027 ns
   No shift pad, scan outputs 0.05 ns    813        1.49%  +0.065 ns     +0.036 ns     +0.065 ns
   ====================================  =========  =====  ============  ============  ============

The last row is the setting of release 1.4. Its worst flat hold paths are
a spare flip-flop into the scan data pin of ``u_fft.u_stage2`` (func) and
the capture FIFO's ``entry_q[0][8]`` to ``rd_entry[8]`` inside
``u_channel3`` (shift), both +0.065 ns with fill.

3. Setup with fill at the slow corner's RC
==========================================

The extraction at each corner's RC exposed a setup miss that sign-off
cannot see, because its extraction leaves fill out. In the partition the
correlator path ``refc_q[9]`` to ``acc_re_q[21]`` reads -0.095 ns with
fill and +0.054 ns without, and at the top ``u_fft.u_twiddle2`` reads
-0.042 ns with fill and +0.132 ns without. The router's extraction counts
the fill as floating metal beside every wire, and on these paths it costs
0.15 to 0.2 ns at the slow corner's RC. Three settings were tried:

.. table:: Setup attempts, slow corner's RC with fill

   =========================================  ===================  ==============  ====================
   Setting                                    Partition flip-flop  Top flip-flop   Top global route
   =========================================  ===================  ==============  ====================
   None (release 1.4)                         -0.095 ns            -0.042 ns       0 overflow
   Partition setup margin 0.20 ns             +0.203 ns            not reached     36 gcell edges over
   Partition 0.12 ns, top 0.12 ns             +0.097 ns            not reached     8 gcell edges over
   Partition 0.12 ns                          not reached          not reached     8 gcell edges over
   Partition 0.06 ns, top 0.12 ns             not reached          not reached     overflow
   Partition 0.09 ns, top 0.12 ns             -0.100 ns            +0.108 ns       0 overflow
   Top 0.12 ns                                -0.095 ns            -0.336 ns       0 overflow
   =========================================  ===================  ==============  ====================

Every change of the partition moved the routed wires that leave its pins,
which the abstract carries in the pin's port, and the top's global route
then overflowed by one Metal3 track at ``col_data[16]`` of all four
copies (capacity 0 at the partition's east edge), or routed only by
chance. With a partition margin that did route, the miss moved to another
path (``u_interp.level_q[1][14]``, -0.100 ns), and the top's margin of
0.12 ns made its own miss worse and took its hold cells to 1.95%. The
settings of release 1.4 therefore leave setup margins at 0, and both
misses stand in ``signoff/pending`` with their figures.

4. Not checked
==============

- Sign-off was not run on any development run.
- The abstract's pin wires and the top's global route at ``col_data[16]``
  were not traced further than the congestion report.
- A last trial limited each pin's port in the partition's abstract to the
  wire within 2 um of the outline. The top then routed globally with the
  partition's setup margin of 0.12 ns, but the partition still missed by
  0.105 ns with fill (``u_reference``) and the top by 0.237 ns, so the
  change was not kept.
- Fill kept away from the wires of critical nets was not tried.
