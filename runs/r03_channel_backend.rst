.. ===========================================================================
.. r03_channel_backend.rst : channel partition from placement to GDS
.. ===========================================================================

=============================================
R3: channel partition clock tree, route, GDS
=============================================

1. Run
======

The partition was taken from its placed database through the clock tree,
global and detailed routing, fill and the GDS merge, and its abstract and
timing views were written from the routed database
(``make cts-pca_channel route-pca_channel finish-pca_channel``). Sign-off
ran the groups ``slack``, ``electrical``, ``clocks``, ``parasitics`` and
``corners``, and then ``placement``, ``macros``, ``grid``, ``routing`` and
``antenna``. Timing was signed off four times, with the fixes below between
the runs. Runs 1 to 3 used the RTL of commit ``ab9921f``, and run 4 that of
``c34f24b``, whose latch arrays infer their latches.

2. Cause and fix
================

The tree builder does not accept a buffer distance under 40 rows. At that
distance the tree reached 2.33 ns of mean register arrival, because the
trunk from the east pin was cut into short single-fanout stages. A distance
of 500 um gave 1.69 ns at placement, and 1.93 ns at sign-off in run 4,
within the partition's 2.2 ns share.

The corner-turn SRAM clock pins leave ``core_clk`` before the tree and are
fed afterwards from an earlier tap, through a head cell beside the tap and
a leaf buffer beside the pin. The head cell keeps the long wire to the pin
off the tap. Where the head cell was left out, three SRAMs shared one trunk
net, and the registers behind it arrived 0.076 ns later on average. In run
4 no tap brought bank 3 within 0.05 ns, so the best try (0.065 ns) is kept
when it lies within 0.10 ns.

The first timing run failed hold in shift mode on 37 endpoints, all in the
sample FIFO crossing, by up to 0.39 ns at the slow corner:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.39265 ns (at least 0),
     u_capture.u_fifo.wr_gray_q[3]$_DFF_PN0_/Q to
     u_capture.u_fifo.u_wr_pointer_sync.stage[0][3]$_DFF_PN0_/D;
     37 of 10844 endpoints miss, by 6.63 ns in all

In shift mode ``scan_clk`` drives both trees, and the ``smp_clk`` tree
arrived 0.79 ns before the ``core_clk`` tree (sign-off's clock skew figure
was 0.90 ns). The ``smp_clk`` tree is now delayed at its root to the
``core_clk`` mean, and the hooks after the tree and before global routing
time the shift mode in scenes of its own, so that hold is repaired in both
modes.

The first two runs also failed the capacitance limit of one SRAM output
(``A_DOUT[6]`` of bank 0, 67.1 fF against 64 fF). Bank 0's read data
registers were placed under bank 1, up to 400 um from their pins, and
sign-off extracts 12% more capacitance than the flow estimates. A margin of
20% on load repair did not help, because the repair put its buffer at the
register end of the wire. Before global routing every SRAM output with a
load over 100 um away now gets a buffer beside its pin (57 nets in run 4).
The second run also showed ``scan_in[3]`` driving a scan flop with no
buffer, left so by placement, and every such port gets its buffer back at
the same step.

3. Figures
==========

The sign-off timing runs compare as follows (worst hold slack over the
slow, typical and fast corners).

.. table:: Sign-off timing runs

   ==========================  ===========  ===========  ===========
   Figure                      Run 1        Run 3        Run 4
   ==========================  ===========  ===========  ===========
   Hold, func                  +0.091 ns    +0.114 ns    +0.104 ns
   Hold, shift                 -0.393 ns    +0.090 ns    +0.104 ns
   Clock latency               1.737 ns     1.537 ns     1.926 ns
   Clock skew figure           0.898 ns     0.217 ns     0.254 ns
   Port skew figure            0.753 ns     0.125 ns     0.172 ns
   Capacitance misses          2            0            0
   Ports without buffer        0            0            0
   Verdict of the groups       FAIL         PASS         PASS
   ==========================  ===========  ===========  ===========

Setup slack reads 0.000 ns in every mode and corner, at latch array
endpoints that borrow time. The worst flip-flop endpoint has 0.409 ns at
the slow corner with nominal extraction. The layout of run 4 gave the
figures below. Clock figures are from ``build/pca_channel/final_clocks.rpt``
(nominal extraction, propagated clocks), except where sign-off is named.

.. table:: Final layout (run 4)

   ====================================  ===============================
   Figure                                Value
   ====================================  ===============================
   ``core_clk`` mean register arrival    1.795 ns slow, 0.756 ns fast
   ``core_clk`` latest register          1.882 ns slow
   Register arrival spread, slow         0.243 ns
   ``smp_clk`` mean register arrival     1.766 ns slow
   CT offset, banks 0 to 3, slow         0.634, 0.663, 0.756, 0.639 ns
   CT offset, banks 0 to 3, fast         0.274, 0.283, 0.326, 0.269 ns
   Hold buffers                          182 cells, 2491 um2, 0.38%
   Global route overflow                 0
   Detailed route violations             0
   Antenna violations after repair       0 (21 jumpers)
   Placed cells, cell area               42,074, 0.654 mm2
   Utilization                           58.8%
   ====================================  ===============================

The plan of the CT offset is 0.7 ns at the slow corner, and every bank is
within 0.07 ns of it. At the fast corner the same delay gives about 0.3 ns.
The layout groups passed on run 4's layout, with no router violation and
every SRAM supply pin on the grid.

4. Open
=======

Only the sign-off groups named above were run. DRC, LVS, power, IR drop,
the bench, equivalence and crossings were not run on this layout. The
timing views are written with nominal extraction at every corner, while
sign-off times the slow corner with maximum RC. The CT offsets were not
measured with sign-off's maximum RC either.
