.. ===========================================================================
.. r24_corner_extraction.rst : release 1.3 re-measured at each corner's RC
.. ===========================================================================

==================================================================
R24: release 1.3 databases re-measured at each corner's RC
==================================================================

1. Corner parasitics
====================

Up to release 1.3 the flat timing, the setup margins, the interface
figures and the partition's Liberty views read one extraction per level
with the platform's nominal rules at every corner. Sign-off's fast corner
uses min RC and its slow corner max RC. Both levels of run R22 (the
databases of release 1.3, without fill) were extracted by the router with
the kit's three OpenRCX rule sets (min, nom and max) and with the
platform's rules, and compared net by net with sign-off's SPEFs of run R22.

.. table:: Total net capacitance and resistance, run R22 without fill, 40,610 and 36,190 nets

   ============================  ===============  ==============  ===============  ==============
   Extraction                    Partition C      Partition R     Top C            Top R
   ============================  ===============  ==============  ===============  ==============
   Kit rules, min                508,992 fF       619 kohm        952,850 fF       843 kohm
   Kit rules, nom                578,075 fF       746 kohm        1,076,196 fF     1,016 kohm
   Kit rules, max                645,966 fF       873 kohm        1,198,303 fF     1,189 kohm
   Platform rules, router        241,202 fF       738 kohm        388,985 fF       1,006 kohm
   Sign-off, fast                201,934 fF       6,803 kohm      332,134 fF       6,887 kohm
   Sign-off, typical             229,471 fF       6,803 kohm      377,425 fF       6,887 kohm
   Sign-off, slow                257,007 fF       6,803 kohm      422,716 fF       6,887 kohm
   ============================  ===============  ==============  ===============  ==============

No kit rule set matches a sign-off corner. The min set gives 2.52 times
sign-off's fast capacitance at the partition and 2.87 times at the top
(median per net 2.48 and 2.63), and max against slow is the same. The
OpenRCX engine (OpenROAD 26Q2) with the kit's min set gave 2.08 times as
well, so the router does not misread the file. Sign-off's three SPEFs hold
the same values and differ only in their unit line (``*C_UNIT 0.88 PF``
fast, ``1 PF`` typical, ``1.12 PF`` slow), and OpenROAD's extraction with
the platform's rules reproduced the typical SPEF exactly (229,470.9 fF and
6,802.9 kohm at the partition). Sign-off's corners are therefore the
platform's rules with the capacitance scaled by 0.88 and 1.12 and the
resistance unchanged.

The router's extraction with the platform's rules gives 5.1% (partition)
and 3.1% (top) more capacitance than sign-off's typical SPEF, and a
ninth of its resistance (738 against 6,803 kohm). The router leaves out
the vias' resistance, which OpenROAD takes from the technology LEF (20
ohm a via), and ``-lef_res`` gave no resistance at all. This difference
was not corrected.

The flow now extracts each corner with its own rules and capacitance
factor, set once per corner in the Makefile (``RC_RULES_slow``,
``RC_CAP_slow`` and so on), all three with the platform's rules. The
SPEF is written at nominal and its unit line set to the factor, which
``read_spef`` applies. Flat timing reads ``LEVEL.CORNER.spef`` at each
corner, the setup margins read the slow corner's, the interface figures
read the top's SPEF of each corner, and each partition view is extracted
in its own session at its corner. Fill is counted unless
``FILL_EXTRACTION=remove``. The top's hand-off views still read
sign-off's SPEF of each corner, which is already scaled and carries
sign-off's resistance.

2. Release 1.3 re-measured
==========================

R22's final databases, netlists and SDC of both levels were copied into
an empty build of commit ``d4d2554`` and measured with 4 threads:

.. code-block:: text

   make measure NUM_CORES=4 EM_SIGNOFF=<R22 build>/signoff          2 min 20 s
   make measure-nofill NUM_CORES=4 EM_SIGNOFF=<R22 build>/signoff   2 min 13 s

Each extraction session took about 5 s and each flat session 5 to 6 s.
The partition's views were written again first, 8.5 to 9.0 s a corner.
The figures below compare the corrected extraction with the nominal one
of run R22.

.. table:: Release 1.3 at nominal and at each corner's RC

   ==========================================  ==============  ==============  ==============  ==============
   Figure                                      Nominal, fill   Corner, fill    Nominal, none   Corner, none
   ==========================================  ==============  ==============  ==============  ==============
   Flat hold, ``core_clk``, fast, func         +0.014 ns       -0.002 ns       -0.003 ns       -0.017 ns
   Flat hold, ``scan_clk``, fast, shift        +0.014 ns       -0.002 ns       -0.003 ns       -0.017 ns
   Flat hold, ``smp_clk``, fast, func          +0.095 ns       +0.065 ns       +0.052 ns       +0.028 ns
   Flat setup, ``core_clk``, slow, func        0.000 ns        -0.095 ns       0.000 ns        0.000 ns
   Flat setup, ``scan_clk``, slow, shift       0.000 ns        0.000 ns        0.000 ns        0.000 ns
   Flip-flop setup, partition, slow, func      0.093 ns        -0.095 ns       0.200 ns        0.054 ns
   Flip-flop setup, top, slow, func            0.298 ns        0.168 ns        0.333 ns        0.238 ns
   ==========================================  ==============  ==============  ==============  ==============

The worst flat hold path at the fast corner is the same in both modes and
with and without fill. It lies inside the top, from
``u_power.out_valid$_DFF_PN0_/Q`` to the scan data pin
``u_accum.select[6]$_DFF_PN0_/SCD``, launched and captured by ``core_clk``
(``scan_clk`` in shift mode). It reads -0.002 ns with fill and -0.017 ns
without. The worst flat setup path at the slow corner with fill runs
inside ``u_channel2`` from ``u_correlator.refc_q[9]`` to
``u_correlator.g_lane[1].u_lane.acc_re_q[21]`` (-0.095 ns), the same
flip-flop that the partition's margins name:

.. code-block:: text

   MEASURE FAIL  core_clk setup slack, flat func slow                    -0.095 ns   limit at least 0.000 ns
   MEASURE FAIL  core_clk hold slack, flat func fast                     -0.002 ns   limit at least 0.011 ns
   MEASURE FAIL  scan_clk hold slack, flat shift fast                    -0.002 ns   limit at least 0.011 ns
   MEASURE FAIL  flip-flop setup slack, pca_channel func                 -0.095 ns   limit at least 0.000 ns, at u_correlator.g_lane[1].u_lane.acc_re_q[21]$_DFF_PN0_/D

Both measurements therefore fail. Release 1.3 meets neither the +0.011 ns
hold gate at the fast corner, with or without fill, nor setup at the slow
corner with fill. Sign-off passed the same path without fill, and without
fill the margin is +0.054 ns, so the slow miss comes from the fill that
sign-off does not see (0.149 ns on this path at the slow corner). Every
other item passed in both measurements, the interface figures at all
three corners included.

The partition's fast view gives clock-to-output 29 to 36 ps earlier than
R22's nominal view, and its slow view 70 to 89 ps later. The typical view
equals R22's. The values below are the first entry of each table (least
slew and load), rise and fall, against ``core_clk``.

.. table:: Partition clock-to-output, fast corner

   ===============  ====================  ====================  ====================
   Output           R22 nominal, fill     Corner RC, fill       Corner RC, no fill
   ===============  ====================  ====================  ====================
   ``col_valid``    0.983 / 0.995 ns      0.955 / 0.967 ns      0.928 / 0.941 ns
   ``col_data[0]``  1.032 / 1.040 ns      0.996 / 1.005 ns      0.962 / 0.972 ns
   ``cpi_ready``    1.004 / 1.012 ns      0.971 / 0.981 ns      0.937 / 0.948 ns
   ``sts_overrun``  0.982 / 0.993 ns      0.953 / 0.965 ns      0.927 / 0.939 ns
   ===============  ====================  ====================  ====================

3. Gate test
============

``make probe-flat-hold-gate`` bypasses one of the top's hold delay cells
in a copy of its netlist, with its loads moved to its input net, and runs
the fast functional session on the copy. It took 21 s:

.. code-block:: text

   probe_hold_cell: hold11797 (sg13g2_dlygate4sd3_1), hold slack 0.223 ns at its output, -0.016 ns bypassed
   MEASURE FAIL  cfg_clk hold slack, flat func fast                      -0.020 ns   limit at least 0.011 ns
   FLAT worst hold func fast: -0.020 ns from u_core_regs.status[1]$_DFF_PN0_/Q (core_clk) to u_axi_regs.axi_rdata[1]$_DFFE_PN0P_/D (cfg_clk)
   probe-flat-hold-gate: the flat hold gate fails with hold11797 (sg13g2_dlygate4sd3_1) bypassed, hold func fast: -0.020 ns

No single cell made the smallest buffer took a path below the gate
(best +0.023 ns), so the cell is bypassed. The bypassed loads have no
parasitics of their own in the SPEF.

4. Not run
==========

No layout was changed and sign-off was not run. The clock measurements
(insertion, offsets) and the skew report still extract at nominal, and
the resistance of the router's extraction was left as it is. The top's
Liberty views were not written again. The reports are kept with the build
of this run and are not committed.
