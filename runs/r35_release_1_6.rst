.. ===========================================================================
.. r35_release_1_6.rst : delayed pulses and slow-corner setup, one layout
.. ===========================================================================

=============================================
R35: the release 1.6 candidate in one layout
=============================================

1. Changes
==========

The release 1.6 candidate changes the estimate of the channel partition and
the setup repair of both levels, and keeps release 1.5's outlines and every
pin. Its top fails the kit's global Metal2 and Metal3 density (section 6),
so it is not released.

.. table:: Changes of release 1.6

   ================================  ===========================================  ===============================
   Change                            Cause                                        Test or measurement
   ================================  ===========================================  ===============================
   Whole-window correlation, peak    a pulse delayed out of window samples 8 to   partition bench run ``delays``,
   by power over lag energy,         39 tied lags 8 to 8 + s and was realigned    model test of delayed pulses
   neighbours restricted to the      half a sample off (review RF-1)
   peak's 32 samples
   Top wire estimates at the         the platform's wire resistance, 1.4 to 5.8   ``make measure`` and
   extraction's resistance, setup    times the extraction's, put the top's        ``make measure-nofill``
   margin 0.55 ns, shift balance     clock late in the estimates, so hold repair
   one tolerance short               padded paths and setup repair stopped short
   Setup ECO on the routed           the fill took 0.097 ns from the              ``make measure``
   partition                         interpolator's worst path, which the
                                     estimates before routing read at 0.33 ns
   Top repeater halfway to loads     a rebuffer of setup repair drove a scan      sign-off, electrical
   beyond 1.5 mm                     input 2.6 mm away at 4.24 ns of slew
   ================================  ===========================================  ===============================

2. Delayed pulses
=================

The span rule of release 1.5 zeroed every window sample outside 8 to 39
before correlation. A pulse that fills samples 8 to 39 and is delayed by s
samples moves energy out of that span, the lags 8 to 8 + s then see equal
power, and the fraction lands halfway. The rule kept the reference of
identical windows fixed because, with a fixed set of products, lags 8 - d
and 8 + d are conjugate for such a window.

Release 1.6 correlates all 48 samples and takes the peak lag by
``|C[k]|^2 / E[k]``, with ``E[k]`` the energy of the 32 samples that lag k
covers, compared by cross products (specification 3.4 and 3.5). For a
window equal to the reference's source, lag 8 reaches the Cauchy-Schwarz
bound, so no lag beats it, and ties go to lag 8. The fraction takes the
two neighbours less the one product outside the peak's 32 samples, which
are conjugate for such a window, so the fraction is 0. A delayed copy
reaches the same bound at lag 8 + s with conjugate restricted neighbours.

The correlator hands the peak search each lag's first and last window
sample, lane 0's energy and reference samples 0 and 31. The search steps
the energy from lag to lag and forms both cross products on one 41 x 21
multiplier in two halves from registered operands, three cycles a lag. The
CORDIC now starts when the search ends, beside the fraction's divider, so
the estimate ends no later than release 1.5's at ``LANES`` 6 and 7, where
the last pass has the most lags.

Run ``delays`` of the partition bench sends 51 CPIs, one for each delay s
from -8 to 8 of a flat, a tapered and a short pulse, and requires every
column word to equal the first pulse's gates. Release 1.5's RTL fails 32
of them, every flat and tapered case other than s = 0. The largest errors,
in LSB of an amplitude of 20,000, are below.

.. table:: Largest errors of release 1.5 in run delays

   =====  =======  =======  =======  =======
   s      Flat     Flat     Tapered  Tapered
          pulse 1  CPI      pulse 1  CPI
   =====  =======  =======  =======  =======
   -8     14,997   17,226   13,985   17,220
   -7     14,997   15,706   13,600   16,744
   -6     14,997   15,838   10,787   15,693
   -5     14,997   14,997    9,247   15,393
   -4     14,997   14,997    5,553   14,396
   -3     15,270   15,270    5,278   13,300
   -2      6,358   14,997    2,563   11,941
   -1      6,464   10,516      380    9,235
   0           0        0        0        0
   1       6,451   10,547      430    6,374
   2       6,345   18,751    2,663   13,658
   3       6,292   18,746    5,033   13,838
   4       6,345   18,746    5,766   14,654
   5       8,484   18,746    9,352   17,192
   6      18,902   19,185   11,492   18,083
   7      18,746   19,092   13,522   18,126
   8      18,746   19,099   14,423   18,127
   =====  =======  =======  =======  =======

Release 1.6 passes every one of them, and copies of the bench with
``LANES`` set to 2 to 8 pass runs ``delays``, ``gaps`` and ``release``.
The first RTL of the new search stopped every estimate at ``LANES`` 6 and
7, because the next slot's start abandoned a fraction still in the
divider. With that mended, the realignment before a clear ran past cycle
64 at ``LANES = 6`` (``a_load_after_realign``), which the CORDIC beside
the divider cured. The model's property test of identical windows (783
windows and ALPHA values) and its new test of delayed pulses pass, and
every case was regenerated.

The partition's mutant draw caught 25 of 30 with the new search. A bit of
the cross-product sum stuck at 1 survived, because no case held an exact
tie of power over energy between lags with different samples. Case
``steady_c`` of run ``steady`` (testbench, section 3.4) holds such ties on
every channel, and the draw then caught 26 of 30. A mutant that takes
lane 0's energy at every pass survives because it is equivalent
(testbench, section 5).

3. Setup at the slow corner
===========================

The top's twiddle path read -0.311 ns with fill in release 1.5 and -0.042
ns in release 1.4 on the same RTL. Its cells had moved by global
placement, and the flow repaired setup only until its own estimate read
about zero, while that estimate was 5.7% short of the routed delay on the
path. Two causes were found. The platform's wire resistance on Metal2 to
Metal5 (2.54, 1.54, 0.63 and 0.68 ohm/um) is 1.4 to 5.8 times the 0.44
ohm/um of the extraction rules, which put the top's estimated clock tree
up to 0.45 ns late at the fast corner (1.748 against 1.294 ns extracted at
``drops_in[3][3]``). Hold repair therefore padded 195 paths from partition
outputs and 191 sample inputs that met hold routed, and setup repair
counted on late capture clocks. The estimate also leaves out the slow
corner's capacitance factor of 1.12 and the fill, which read the FFT's
worst endpoints 0.37 to 0.50 ns optimistic.

The top's estimates now take the extraction's resistance
(``flow/pca_top/layer_rc.tcl``), and its setup repair aims 0.55 ns above
zero at every stage. In scan shift the core_clk pins aim one tolerance
before the smp_clk pins, since the fill slows the longer core_clk trunk
and the capture FIFO's write pointer missed hold by up to 0.025 ns with
fill. A margin of 0.40 ns passed with release 1.5's partition views
(+0.018 ns with fill) and missed by 0.182 ns with release 1.6's, so it
covers the largest estimate gap seen.

The partition's new cells (829,000 um2) left the interpolator's worst path
at -0.005 ns with fill (+0.092 ns without), which the estimates before
routing read above 0.33 ns. A margin of 0.15 ns on the repair after global
routing changed nothing, and 0.40 ns on the repairs after the tree and
after global routing gave -0.099 ns. A scripted stage after detailed
routing now extracts at the slow corner's RC, sizes up the drivers on the
worst path of every flip-flop endpoint within 0.12 ns, gives the decap
cells beside them away, legalizes and routes the touched nets again
(``flow/pca_channel/post_drt.tcl``). It sized 20 cells, moved 240 and left
the router with no violation.

4. Layout and measurements
==========================

Run R35 took a clean clone of ``f0ffdf1`` through ``make signoff
NUM_CORES=8``, whose layout stage built both levels; its sign-off part was
stopped (section 5). The top was then built again at ``27678f7`` with
``make finish-pca_top NUM_CORES=8``, and both final DEFs equal those of the
integration builds byte for byte. ``make measure`` and ``make
measure-nofill`` on that layout, with sign-off's IR for the grid current
items, passed every item.

.. table:: Measurements of release 1.5 and of the candidate

   ============================================  ====================  ====================
   Figure                                        Release 1.5 (R34)     Candidate (R35)
   ============================================  ====================  ====================
   Partition standard-cell area                  689,002 um2           829,253 um2
   Partition utilization (``make measure``)      67.8%                 77.3%
   Partition flip-flop setup, with / no fill     +0.024 / +0.138 ns    +0.166 / +0.244 ns
   Top flip-flop setup, with / no fill           -0.311 / -0.138 ns    +0.108 / +0.253 ns
   Flat setup slow, core_clk, with / no fill     -0.311 / -0.138 ns    0.000 / 0.000 ns
   Flat hold fast, no fill, core / smp / scan    +0.001 / +0.009 /     +0.036 / +0.019 /
                                                 +0.001 ns             +0.066 ns
   Flat hold fast, fill, core / smp / scan       +0.017 / +0.062 /     +0.027 / +0.031 /
                                                 +0.017 ns             +0.075 ns
   Top hold cells                                922, 1.99%            757, 1.62%
   Partition hold cells                          155, 0.31%            221, 0.34%
   Top utilization                               60.2%                 60.2%
   CT offsets, with fill                         0.677 to 0.758 ns     0.629 to 0.762 ns
   ACC offsets, with fill                        0.730 to 0.827 ns     0.715 to 0.761 ns
   ============================================  ====================  ====================

A flat setup of 0.000 ns is a latch that borrows to the end of its phase.
``make skew-report SKEW_RUN=R35`` on the release runs' parasitics put every
offset within 0.049 ns of its plan (clock skew schedule, section 2.1).

5. Sign-off
===========

The first sign-off of the partition in ``make signoff`` was stopped,
because its record check would have compared the new cells and power with
release 1.5's figures in ``runs/signoff.csv``, and the top's check of the
levels needs a passing partition run. The partition was then signed off
with ``--record`` and its release bar run beside the top:

.. code-block:: text

   SIGNOFF PASS pca_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, record, faults
   SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The record run's lock was not compared (no lock beside the clone), and
the release bar compared it. The partition read hold +0.101 ns, IR drop
0.062%, 16.14 mW, lines 100% and branches 99.50%, 26 of 30 mutants and 19
of 20 control mutants, gate simulation 24 of 24.

The top's first sign-off at ``f0ffdf1`` failed the slew limit at the scan
input of ``u_axi_regs.axi_rdata[8]`` (4.24 ns against 2.507 ns), which led
to the repeater of ``27678f7``. On the new top its figures were recorded
with ``--record --only`` on the checks that give them (bench, size,
placement, routing, power, slack, constrained, exceptions), and its release
bar then gave:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1897 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL pca_top (not signed off): 30 passed; failed: drc

The top read hold +0.062 ns, IR drop 0.349%, 77.97 mW (the partitions'
16.14 mW each included), lines 100% and branches 99.53%, 26 of 30 mutants
and 20 of 20 control mutants, gate simulation 24 of 24. The scan shift
simulation passed every chain (6 of 6 and 30 of 30) and the four-state
check 28 of 28. The hand-off and ``make hold-classes`` were not run.

6. Global metal density
=======================

The kit's density deck read the top's merged GDS at 33.19% Metal2
(release 1.5: 35.04%) and 34.73% Metal3 (36.85%). Each partition's fill
fell from 282,120 to 235,664 um2 on Metal2 and from 287,750 to 212,636
um2 on Metal3, since its rows hold 20% more cells. The top needs about
149,000 um2 more Metal2 and 22,000 um2 more Metal3.

Fill with 3 and 4 um squares and 5 x 1 um bars on Metal2 and Metal3,
0.42 um to other metal and a 2 um SRAM halo in the partitions gave each
partition 276,817 um2 of Metal2 and 264,855 um2 of Metal3, and the top
520,704 and 564,532 um2 (fill reports), about 35.7% and 37.9% of the die.
The top's own fill alone could add only 43,000 um2. The partitions' timing
views, which count the fill, then changed, and the top placed again on
them read -0.339 ns with fill at ``u_fft.u_twiddle2``, with sign-off's
slack and slew checks failing on other nets. A setup ECO on the routed top
(the partition's stage with ports and partition pins as endpoints) left it
at -0.210 ns. Neither change is in the tree. Closing the density needs a
top whose setup does not follow small changes of the partitions' views,
for instance an ECO stage that times the fill.
