.. ===========================================================================
.. specification.rst : Rectorite-PCA functional and physical specification
.. ===========================================================================

=====================================
Rectorite-PCA specification
=====================================

1. Design
=========

Rectorite-PCA is the pulse-to-pulse coherence analyzer of a four-channel
radar transmitter test instrument. It is built on IHP SG13G2 and runs at
130 MHz. Four identical channel partitions (``pca_channel``, instances
``u_channel0`` to ``u_channel3``) align every transmitted pulse to a running
coherent-average reference and store 16 measurement gates per pulse in a
double-buffered corner-turn memory. The top (``pca_top``) reads each
channel's gate columns through a 64-point slow-time FFT, accumulates bin
power over a programmed number of CPIs and streams per-gate zero-Doppler and
peak-sideband power to the reporting block. The host derives improvement
factor and spurious sidebands from these results.

Data enters on the west edge, configuration arrives over AXI4-Lite on the
north edge and results leave on the east edge.

The design has two hardened levels.

.. table:: Levels

   =============  ======================  ===============================
   Level          Module                  Instances
   =============  ======================  ===============================
   Partition      ``pca_channel``         ``u_channel0`` .. ``u_channel3``
   Top            ``pca_top``             the block
   =============  ======================  ===============================

The correlator lane count is the parameter ``LANES`` of ``pca_channel``
(range 2 to 8). It is set by its default value and is never overridden.
Section 9 gives the value chosen and its derivation.

2. Number formats
=================

A sample or gate word is 32 bits, with I in bits 31 to 16 and Q in bits
15 to 0, each a two's complement 16-bit integer. All shifts of signed values
in this specification are arithmetic (rounding toward minus infinity), and
``>>`` denotes such a shift. ``sat(v, n)`` clamps a signed value to the
range of an n-bit two's complement integer, and ``usat(v, n)`` clamps an
unsigned value to ``2**n - 1``. ``hi8(v)`` of a 16-bit value is ``v >> 8``,
its bits 15 to 8.

3. Channel partition
====================

3.1 Sample capture and windows
------------------------------

The sample port carries one sample per ``smp_clk`` cycle when
``smp_valid`` is high. A cycle with ``smp_valid`` and ``smp_start`` both high
begins a new window, and its sample is sample 0. ``smp_start`` without
``smp_valid`` is ignored. A window is complete after 48 valid samples.
Valid samples outside a window are ignored. A ``smp_start`` in mid-window
discards the window in progress and begins a new one. Samples without
``smp_valid`` are skipped, so a window may arrive with gaps.

The port is registered on ``smp_clk`` and written into an 8-entry FIFO whose
pointers cross to ``core_clk`` in Gray code. The window assembler reads the
FIFO and writes samples into one of three window buffers of 48 words.

A window is assigned a buffer at its sample 0. If no buffer is free, or if
the channel is disabled (``ctl_enable`` low) at that moment, the whole window
is ignored. A window ignored for lack of a buffer is counted as dropped. A
window ignored because the channel is disabled is not counted. A buffer is
free when no complete window waits in it and neither the correlator nor the
realignment still needs it. The buffer of a window in progress also counts
as free, since a new start discards that window. The free buffer with the
lowest number is taken.

A buffer is held from its window's sample 0 until the realignment has read
the window, about T + 64 core cycles after the window's slot start (section
3.2). When window starts are at least T apart, a window that completes
does so before the next one starts, so its slot starts no later than about
the cycle in which the next window's sample 0 reaches the assembler. Its
buffer is free again about T + 64 cycles after that, before the window
after next begins, because T is at least 128 cycles at every ``LANES`` from
2 to 8. Three buffers therefore accept every such window, whatever its gaps
in ``smp_valid``. With two, the window after next would need the buffer
about 64 cycles before its release. A window that has not received its 48
samples when the next ``start`` arrives is discarded by that start and is
neither processed nor counted.

3.2 Slot schedule
-----------------

A complete window is processed in one slot of the channel engine. With
``P = ceil(17 / LANES)`` correlation passes a slot lasts
``T = 32 * P + 32`` core cycles (128 at ``LANES = 8``). A slot starts when a
complete window waits and at least T cycles have passed since the previous
slot start. Windows are processed in arrival order. The averaging shift
``ctl_alpha`` and a pending clear are taken at the slot start.

Within a slot the passes run back to back. Pass p computes lags
``p * LANES`` to ``p * LANES + LANES - 1`` (lags above 16 are computed and
discarded). The passes end at cycle ``32 * P + LANES - 1`` of the slot (103
at ``LANES = 8``). At that cycle the correlator copy of the reference for
the next slot is loaded, word by word, from the reference. The peak search
follows, three cycles a lag, and then the fraction's divider and the CORDIC
run side by side. The realignment of the pulse starts once both are done
and the copy has ended, and never waits for another pulse. At the rated interval it ends in the
first 64 cycles of the next slot.

Every pulse carries the settings taken at its own slot start through its
realignment and gate writes.

3.3 Reference and the one-pulse lag
-----------------------------------

The reference holds 32 samples at 16-bit I/Q. The correlator reads an
8-bit copy, ``hi8`` of each component, held in its own array. Because the
copy for slot n+1 is loaded when slot n's passes end, slot n+1 correlates
against the reference that contains the updates of pulses up to n-1. This
one-pulse lag holds at every pulse interval.

After reset, or after a clear, the reference is empty. The next pulse to
start a slot is a *first pulse*. It is not correlated. At cycle 64 of its
slot it loads the reference with its window samples 8 to 39 (lag 8, zero
delay, zero phase, no averaging) and writes its gates from the same samples.
The load ends before cycle 103, so the copy for the next slot contains it.
Cycle 64 falls after the realignment of the previous pulse, which is still
written normally when a clear is taken in traffic.

In terms of accepted pulses m = 0, 1, 2, ... counted from the first pulse,
the reference used by pulse m (m >= 1) is ``R[max(m - 2, 0)]``, where
``R[0]`` is the first pulse's load and ``R[m]`` is the reference after
pulse m's update.

A window equal to the one that loaded the reference is estimated at lag 8
with a zero fraction and zero phase (sections 3.4 to 3.6), so its
realignment gives ``z[n] = x[n + 8]``, the reference itself, and the update
leaves the reference unchanged. Identical windows after a reset or a clear
therefore give identical gates in every pulse of the CPI, the first pulse
included, at every ``alpha`` and for any window content.

A clear is requested per channel by a one-cycle ``ctl_clear`` pulse. It is
held pending and applied at the next slot start, whose pulse is then a first
pulse.

3.4 Correlation
---------------

For window samples ``x[0..47]`` and reference copy ``r8[0..31]`` the lane
result for lag k (0 to 16) is

``C[k] = sum over j = 0..31 of x8[j + k] * conj(r8[j])``

where ``x8`` and ``r8`` take ``hi8`` of each component (bits 31 to 24 and
15 to 8 of the word). With ``x8 = a + jb`` and ``r8 = c + jd`` the product is
``(a*c + b*d) + j(b*c - a*d)``. Each component of ``C[k]`` is a 22-bit
signed integer of magnitude at most 2**20.

The energy of lag k is that of the 32 window samples it covers,

``E[k] = sum over j = 0..31 of |x8[j + k]|**2``

an unsigned integer of at most 2**20, with ``|a + jb|**2 = a*a + b*b``.

For a window equal to the one that loaded the reference, ``x8[j + 8] =
r8[j]``, so ``C[8] = E[8]`` is real and not negative, and by the
Cauchy-Schwarz inequality ``|C[k]|**2 * E[8] <= |C[8]|**2 * E[k]`` at every
lag, whatever the window holds outside samples 8 to 39. A window that
equals the reference's source delayed by s samples (-8 to 8), with all its
energy inside the window, meets the same bound with equality at lag 8 + s.

3.5 Peak and fraction
---------------------

The lag power is ``Pw[k] = C_re**2 + C_im**2`` (unsigned, at most 2**40).
The peak lag ``kp`` is the lag of the largest ``Pw[k] / E'[k]``, where
``E'[k]`` is ``E[k]``, or 1 where ``E[k]`` is 0. Lags are compared by cross
products: lag k beats lag b when ``Pw[k] * E'[b] > Pw[b] * E'[k]`` (62-bit
unsigned). Lag 8 wins any tie; among the other lags the lower lag wins a
tie. With every power 0, kp is 8.

The fraction takes the neighbours restricted to the peak's 32 window samples
``kp`` to ``kp + 31``. Each neighbour loses the one product that lies
outside them:

- ``Cm = C[kp-1] - x8[kp-1] * conj(r8[0])`` and ``Pm = |Cm|**2``;
- ``Cp = C[kp+1] - x8[kp+32] * conj(r8[31])`` and ``Pp = |Cp|**2``;
- ``P0 = Pw[kp]``, ``N = Pp - Pm`` and ``D = 2 * P0 - Pm - Pp``, at full
  width.

The fraction f, in units of 1/256 sample, is

- 0 if ``kp`` is 0 or 16, or if ``D <= 0``;
- ``sign(N) * 128`` if ``|N| > D``;
- otherwise ``sign(N) * floor(|N| * 128 / D)``.

For a window equal to the one that loaded the reference, kp is 8 and
``Cp = conj(Cm)``, so f is 0. The same holds at lag 8 + s for the delayed
copy of section 3.4.

The delay position is ``pos = 256 * kp + f``. Its integer part is
``base = pos >> 8`` and its fraction ``mu = pos & 255``.

3.6 Phase
---------

The vectoring CORDIC works on ``(X, Y) = C[kp]``, in 25-bit signed
arithmetic. If Y is 0 and X is not negative (zero phase, or X and Y both 0)
the pulse is *unrotated*. Otherwise:

1. If ``X < 0``, X and Y are negated and the flag ``neg`` is set.
2. For i = 0 to 11: if ``Y >= 0`` then ``d[i] = 1``,
   ``X, Y = X + (Y >> i), Y - (X >> i)``; else ``d[i] = 0``,
   ``X, Y = X - (Y >> i), Y + (X >> i)``.

The 13 bits ``neg`` and ``d[0..11]`` describe the phase, and the rotator
applies the same micro-rotations to the aligned samples (section 3.7), which
rotates them by minus the phase.

3.7 Realignment
---------------

The realignment produces the aligned pulse ``z[0..31]`` at one sample per
cycle.

Interpolation. The four cubic convolution coefficients for ``m = mu`` are

- ``H0 = -m**3 + 512 * m**2 - 65536 * m``
- ``H1 = 3 * m**3 - 1280 * m**2 + 33554432``
- ``H2 = -3 * m**3 + 1024 * m**2 + 65536 * m``
- ``H3 = m**3 - 256 * m**2``

and ``c_i = (H_i + 4096) >> 13``, a 12-bit fraction (``c1 = 4096`` and the
others 0 at ``m = 0``). For n = 0 to 31, with taps ``t_i = x[clamp(base + n - 1 + i, 0,
47)]`` for i = 0 to 3, each component is
``y = sat((c0*t0 + c1*t1 + c2*t2 + c3*t3 + 2048) >> 12, 16)``.

Rotation. An unrotated pulse passes ``y`` unchanged. Otherwise, per sample:

1. ``(X, Y) = (y_re, y_im)``, negated if ``neg`` is set (in 20-bit signed
   arithmetic, so -32768 negates exactly).
2. For i = 0 to 11: if ``d[i] = 1`` then ``X, Y = X + (Y >> i), Y - (X >> i)``,
   else ``X, Y = X - (Y >> i), Y + (X >> i)``.
3. ``z_re = sat((X * 19898 + 16384) >> 15, 16)`` and likewise ``z_im``
   from Y. 19898 is ``round(32768 / 1.646760)``, the inverse CORDIC gain.

First pulse. A first pulse takes ``z[n] = x[n + 8]``, with no
interpolation or rotation.

Reference update. For every sample and component,
``R_new = R + ((z - R) >> alpha)``, with ``alpha`` (0 to 7) taken at the
pulse's slot start. A first pulse writes ``R_new = z``.

Gates. Gate g (0 to 15) is ``(z[2g] + z[2g + 1] + 1) >> 1`` per component.

3.8 Corner-turn memory
----------------------

A CPI is 64 written pulses. Pulse p (0 to 63) of CPI buffer b (0 or 1)
writes gate g into bank ``g[1:0]`` at address ``{b, p[5:0], g[3:2]}``. The
four banks are ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros behind
``pca_sram_512x32``. A column (gate g, pulses 0 to 63 of one buffer) lies in
one bank.

The bank arbiter gives a column read priority over a gate write to the same
bank. A gate whose bank is free is written at once. A write that loses waits
in an 8-entry write queue of flip-flops, which writes its oldest entry in a
later cycle that no new gate uses and whose bank is free. A full queue takes
a new entry in a cycle in which it also writes one. A column holds its bank for
64 cycles, and at most 8 gate writes can meet one column read (4 from one
pulse, 4 more when a first pulse follows a clear in the same interval), so
the queue never overflows. An overflow would set the status event
``sts_wq_overflow``.

The writer takes the buffer after the last one written. At the first pulse
of a CPI, if that buffer has not been released, the whole CPI (64 pulses)
is discarded, ``sts_overrun`` pulses, and the writer tries again at the next
CPI boundary. A release in the same cycle as a CPI's first gate counts from
the next cycle, so that CPI is discarded. A release in a cycle in which the
partition's port shows ``cpi_ready`` low is ignored, even if a buffer
becomes full before the release reaches the corner-turn. A buffer becomes
full when its 64th pulse's gates are all in the macros.

``cpi_ready`` is high while a full buffer waits, and ``cpi_buf`` names the
oldest one. The top reads the 16 columns and then pulses ``cpi_release``
for one cycle. Because ``cpi_ready`` stays high for a few cycles after a
release, the top serves a channel only when ``cpi_buf`` equals the buffer it
expects next. Buffers strictly alternate, starting with buffer 0 after
reset.

Column read. ``col_req`` (one cycle) with ``col_gate`` asks for gate
``col_gate`` of buffer ``cpi_buf``. A fixed number of cycles later
``col_valid`` is high for 64 consecutive cycles, with ``col_data`` carrying
pulses 0 to 63 in order. A new request is allowed 64 cycles after the
previous one.

3.9 Unit interfaces
-------------------

The channel's units meet at the signals below. All run on ``core_clk`` with
the synchronized core reset ``rst_n`` (active low, synchronous to the
clock). Read ports of arrays return data one cycle after the address.

.. list-table:: Channel unit interfaces
   :header-rows: 1
   :widths: 18 36 46

   * - Unit
     - Inputs
     - Outputs
   * - ``pca_correlator``
     - ``start`` (slot start, not for a first pulse), ``win_data``,
       ``refc_data[15:0]``
     - ``win_re`` and ``win_addr[5:0]`` to the window buffer,
       ``refc_addr[4:0]`` to the copy, ``pass_valid`` (one cycle at the end
       of each pass), ``pass_index[3:0]``, ``lane_re`` and ``lane_im``
       (``LANES`` x 22 bits packed, lane l holding lag p x LANES + l, valid
       with ``pass_valid``), ``lane_first`` (``LANES`` x 16 bits, each
       lag's first window sample ``x8[k]``, with ``pass_valid``),
       ``last_valid`` (the cycle before ``pass_valid``) and ``lane_last``
       (each lag's last window sample ``x8[k + 31]``, with
       ``last_valid``), ``energy[20:0]`` (``E`` of lane 0, with
       ``pass_valid``), ``ref_first`` and ``ref_last`` (``r8[0]`` and
       ``r8[31]``), ``passes_done`` (cycle 32P + LANES - 1)
   * - ``pca_peak``
     - ``start``, ``pass_valid``, ``pass_index``, ``lane_re``, ``lane_im``,
       ``lane_first``, ``last_valid``, ``lane_last``, ``energy``,
       ``ref_first``, ``ref_last``
     - ``found`` (one cycle, ``peak_lag``, ``peak_re`` and ``peak_im``
       final), ``done`` (one cycle, ``frac`` final), ``peak_lag[4:0]``,
       ``frac[8:0]`` (signed), ``peak_re[21:0]``, ``peak_im[21:0]``
   * - ``pca_cordic_vec``
     - ``start``, ``x[21:0]``, ``y[21:0]``
     - ``done`` (one cycle), ``unrotated``, ``neg``, ``dirs[11:0]`` (bit i
       is d[i])
   * - ``pca_corner_turn``
     - ``gate_valid``, ``gate_index[3:0]``, ``gate_data[31:0]`` (gates 0
       to 15 of a pulse in order, at most one every 2 cycles), ``col_req``,
       ``col_gate[3:0]`` and ``cpi_release`` from the port registers
     - ``col_valid``, ``col_data[31:0]``, ``cpi_ready``, ``cpi_buf``,
       ``sts_overrun``, ``sts_wq_overflow`` (registered)

The CORDIC starts on the peak search's ``found``. The sequencer in
``pca_channel_ctrl`` starts the realignment once it has seen both
``pca_peak``'s ``done`` and ``pca_cordic_vec``'s ``done``, with the pulse's
window buffer, ``base``,
``mu``, the phase bits, ``alpha`` and its first-pulse flag, and has
``pca_reference`` stream its words into the correlator copy on
``passes_done`` (or at the end of a first pulse's load).

3.10 Status
-----------

The partition counts accepted pulses (``sts_pulses``) and dropped windows
(``sts_drops``), both 16-bit and wrapping, and records in ``sts_interval``
the largest number of core cycles between two successive slot starts where
the later window was already complete when the earlier slot reached T
cycles. ``sts_pulses`` counts slot starts. ``sts_overrun`` and ``sts_wq_overflow``
are one-cycle events. A clear that arrives in the same cycle as a slot start
applies to that slot. Every
counter is cleared by ``core_rst_n``.

4. Top
======

4.1 Column scheduler
--------------------

The scheduler serves channels whose ``cpi_ready`` is set and whose
``cpi_buf`` equals the buffer expected next for that channel, in round-robin
order from the channel after the one last served. It requests the 16
columns of that CPI in gate order, one every 64 cycles, and pulses
``cpi_release`` after the last column's data has arrived. It starts a
column only when the result FIFO has room for that column's result: columns
of the last CPI of a period are counted from request until their result
leaves the FIFO, at most 4 at a time. A request follows the previous one by
at least 64 cycles and only after that column's first word has arrived.

4.2 FFT
-------

The FFT (``pca_fft64``) is a radix-2^2 single-path delay feedback pipeline
of three radix-4 stages, each a BF2I and a BF2II butterfly, with twiddle
multipliers after the first and second stages. It takes a column in natural
order and gives it in bit-reversed order: output position s holds bin
``k = bitrev6(s)``. The arithmetic is defined recursively for a length N
(64, 16, 4) and is exact apart from the twiddle rounding.

For ``q = N / 4`` and ``n = 0 .. q-1``, with ``a_i = x[n + i * q]``:

- ``s0 = a0 + a2``, ``s1 = a1 + a3``, ``d0 = a0 - a2``, ``d1 = -j * (a1 - a3)``;
- ``y[0] = s0 + s1``, ``y[1] = s0 - s1``, ``y[2] = d0 + d1``, ``y[3] = d0 - d1``;
- group G (0 to 3) receives ``y[G] * W(N, n * e[G])`` at index n, with
  ``e = (0, 2, 1, 3)``.

The output is the four groups' transforms of length q, concatenated in
group order. ``-j * (a + jb) = b - ja``. For N = 4 no twiddle is applied.
A twiddle ``W(N, m) = (Wr, Wi)`` has ``Wr = round(16384 * cos(2 pi m / N))``
and ``Wi = round(-16384 * sin(2 pi m / N))``, rounded to nearest, and the
product of ``(a, b)`` with it is ``((a*Wr - b*Wi + 8192) >> 14,
(a*Wi + b*Wr + 8192) >> 14)``. Outputs are 23-bit signed, which holds full
growth.

4.3 Bin power and accumulation
------------------------------

Bin power is ``usat((I**2 + Q**2) >> pwr_shift, 32)``. The accumulator keeps
a 32-bit sum for each channel c, gate g and output position s, in bank
``s[2:0]`` at address ``{c, g, s[5:3]}``. In the first CPI of an
accumulation period the sum is the power. In later CPIs it is
``usat(sum + power, 32)``.

4.4 Report
----------

In the last CPI of a period, for each gate, the zero-Doppler power ``Z`` is
bin 0's new sum and the peak-sideband power ``S`` is the largest new sum of
bins 1 to 63, the lower bin winning a tie, at bin ``kb``. The result word is

.. table:: Result word

   ========  ==========================================
   Bits      Field
   ========  ==========================================
   63:62     channel
   61:58     gate
   57:52     ``kb``
   51:26     ``usat(Z >> rpt_shift, 26)``
   25:0      ``usat(S >> rpt_shift, 26)``
   ========  ==========================================

The result word is formed as it enters a 4-entry result FIFO, which feeds a
registered output stage with a skid register, so ``res_ready`` drives only
register inputs. Results of one channel leave in gate order and period
order. Results of
different channels may interleave at period boundaries.

4.5 Settings per channel
------------------------

The CPI count of a period, ``pwr_shift`` and ``rpt_shift`` are captured for
each channel at the first column of that channel's accumulation period and
travel with the column through power, accumulation and report. A change
written by the host therefore acts on each channel at its own next period.
A CPI count of 0 acts as 1.

4.6 Result latency
------------------

The last corner-turn read of a column and that gate's result at the east
port are 84 ``core_clk`` cycles apart while ``res_ready`` is high, against a
limit of 90. The stages add up as follows.

.. table:: Result latency

   =============================================================  ======  ==========
   Step                                                           Cycles  Cumulative
   =============================================================  ======  ==========
   SRAM read, capture, partition output and top input registers   4       4
   FFT delay lines (last input to last output)                    63      67
   FFT pipeline registers                                         10      77
   Bin power (squares, sum, shift and saturation)                 3       80
   Accumulator add                                                1       81
   Sideband compare                                               1       82
   Result FIFO entry                                              1       83
   Output register                                                1       84
   =============================================================  ======  ==========

5. Clocks, resets and modes
===========================

.. table:: Clocks

   ============  ==========  =================================================
   Clock         Period      Source and use
   ============  ==========  =================================================
   ``core_clk``  7.692 ns    chip clock pad; all processing at both levels
   ``cfg_clk``   15.384 ns   ``core_clk`` divided by 2 outside, edge-aligned;
                             AXI4-Lite slave and register file, top only
   ``smp_clk``   10.0 ns     digitizer capture block, asynchronous; capture
                             registers and FIFO write side in each partition
   ``scan_clk``  40.0 ns     tester; every register in scan shift
   ============  ==========  =================================================

Every clock enters as a top port and passes a ``pca_clock_mux`` in the top,
which selects ``scan_clk`` when ``scan_mode`` is high. The partitions'
``core_clk`` and ``smp_clk`` pins are driven from these multiplexers.

Paths between ``cfg_clk`` and ``core_clk`` are synchronous. A one-cycle
command written over AXI is edge-detected in the core domain so that it acts
in exactly one core cycle, and sticky status bits are set and held in the
core domain. Every AXI output is driven by a ``cfg_clk`` register.

Resets are active low and asynchronous at the ports. Each port is sampled
by the synchronizers of its domain, so that no register is cleared while a
register of a running domain samples it. Every reset acts at a rising edge
of the clock of the registers that it clears, except two: ``cfg_rst_n``
clears the AXI ready and valid outputs at once, since the AXI master is in
reset with them and the valid outputs must be low during its reset, and the
FIFO write side is cleared by the read side's reset. Because the
synchronizers act only on clock edges, a reset must be held low for at
least 16 cycles of its own clock, with ``core_clk`` and ``cfg_clk``
running, and nothing is reset at power-up before the clocks run.

.. table:: Reset synchronizers

   ==================  ========================================================
   Reset               Internal behaviour
   ==================  ========================================================
   ``core_rst_n``      Asserted and released synchronously to ``core_clk``
                       through 12 stages, at both levels alike, so that every
                       core register of the block enters and leaves reset in
                       the same cycle, or one cycle apart where the port
                       changes within a setup time of an edge. In the top it is also synchronized into
                       ``cfg_clk`` through 2 stages, which lowers the AXI ready
                       outputs before the core enters reset. The AXI slave
                       raises them again only once it has seen the released
                       12-stage core reset in ``cfg_clk``.
   Block reset         ``core_rst_n`` and ``smp_rst_n`` low together, as at
                       power-up. Each acts through its own synchronizers as it
                       does alone.
   ``cfg_rst_n``       Asserted and released synchronously to ``cfg_clk``
                       through 2 stages, for the register file and the AXI
                       handshake registers. A second 2-stage synchronizer
                       clears the AXI ready and valid outputs at once and
                       releases them at the same edge.
   ``smp_rst_n``       Asserted and released synchronously to ``smp_clk``
                       through 2 stages, for the capture register.
   FIFO reset          Asserted while ``smp_rst_n`` or ``core_rst_n`` is low.
                       The read side and the current window are reset by it,
                       asserted and released synchronously in ``core_clk``
                       through 12 stages. The write side is cleared by the
                       read side's reset, with no ``smp_clk`` edge, and
                       released through 2 ``smp_clk`` stages. Only the read
                       side samples the write side, and it is then in reset.
   ==================  ========================================================

.. table:: Reset of one domain alone

   ==============  ============================================================
   Reset           Effect
   ==============  ============================================================
   ``smp_rst_n``   The sample port ignores ``valid`` and ``start`` once the
                   capture register is in reset. Every sample taken before is
                   written to the FIFO whole and reaches the window buffer
                   before the read side is reset. The FIFO is then emptied on
                   both sides and a window in progress is discarded.
                   Complete windows, the reference and the corner-turn are
                   kept. Capture restarts with a ``start`` that comes 16 or
                   more ``smp_clk`` cycles after release. An earlier one may
                   be accepted or ignored together with the rest of its
                   window, because the FIFO write side leaves reset after
                   the capture register.
   ``core_rst_n``  All processing, corner-turn state, FFT, accumulator control
                   and the result stream return to idle and ``res_valid`` is
                   low. The FIFO is emptied and the sample port ignores
                   ``valid`` and ``start``. The AXI slave holds its ready
                   outputs low. Memory contents are not cleared, because the
                   first write of every CPI and period overwrites them.
   ``cfg_rst_n``   The AXI slave and register file return to their reset
                   values, which disable every channel at its next window.
                   Processing state in the core domain is kept.
   ==============  ============================================================

Modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and ``scan_en``
are 1, every clock multiplexer selects ``scan_clk``, reset synchronizers are
bypassed so that the reset ports drive every register, and SRAM enables are
held off.

6. Memories
===========

Every SRAM is ``RM_IHPSG13_1P_512x32_c2_bm_bist`` behind
``pca_sram_512x32``, which ties ``A_BIST_EN`` low, ``A_DLY`` high and the
bit mask to all ones, and holds ``A_MEN`` low while ``scan_mode`` is high.
Read data appears after the clock edge that samples a read and holds until
the next read.

Small stores are latch arrays behind ``pca_latch_rf`` (write data from a
flip-flop, one ``sg13g2_lgcp_1`` word gate per word, ``sg13g2_dlhq_1``
latches, combinational read). A write in cycle t is readable in cycle t+1.
A word is never read in the cycle of its own write, whose result is
undefined.

.. table:: Memories

   ===============================  =====  ==========  ==============
   Use                              Count  Level       Kind
   ===============================  =====  ==========  ==============
   Corner-turn banks                4      partition   SRAM 512 x 32
   Window buffers                   3      partition   latch 48 x 32
   Reference                        1      partition   latch 32 x 32
   Correlator copy                  1      partition   latch 32 x 16
   Accumulator banks                8      top         SRAM 512 x 32
   FFT delay lines 32 and 16        2      top         latch, 46 bits
   ===============================  =====  ==========  ==============

7. Ports
========

7.1 Top
-------

.. table:: Top ports

   =======================  =====  ============  ======================================
   Port                     Dir    Clock         Description
   =======================  =====  ============  ======================================
   ``core_clk``             in                   main clock
   ``cfg_clk``              in                   AXI clock, ``core_clk`` / 2
   ``smp_clk``              in                   sample clock
   ``scan_clk``             in                   scan shift clock
   ``core_rst_n``           in                   core reset
   ``cfg_rst_n``            in                   AXI reset
   ``smp_rst_n``            in                   sample reset
   ``scan_mode``            in                   test mode
   ``scan_en``              in                   scan shift enable
   ``scan_in[29:0]``        in     ``scan_clk``  chain inputs
   ``scan_out[29:0]``       out    ``scan_clk``  chain outputs
   ``chC_smp_data[31:0]``   in     ``smp_clk``   channel C sample, C = 0 .. 3
   ``chC_smp_valid``        in     ``smp_clk``   sample valid
   ``chC_smp_start``        in     ``smp_clk``   window start
   ``res_data[63:0]``       out    ``core_clk``  result word
   ``res_valid``            out    ``core_clk``  result valid
   ``res_ready``            in     ``core_clk``  result ready
   ``axi_*``                both   ``cfg_clk``   AXI4-Lite slave, 12-bit address,
                                                 32-bit data, ``awprot`` and
                                                 ``arprot`` unused
   =======================  =====  ============  ======================================

Scan chains 6c to 6c+5 belong to channel c, chains 24 to 28 are the top's
``core_clk`` chains and chain 29 its ``cfg_clk`` chain.

7.2 Partition
-------------

Every partition output is driven by a register and every input is captured
by a register before any logic.

.. table:: Partition ports

   =======================  =====  ============  ======================================
   Port                     Dir    Clock         Description
   =======================  =====  ============  ======================================
   ``core_clk``             in                   main clock (from the top's mux)
   ``smp_clk``              in                   sample clock (from the top's mux)
   ``core_rst_n``           in                   core reset, raw
   ``smp_rst_n``            in                   sample reset, raw
   ``scan_mode``            in                   test mode
   ``scan_en``              in                   scan shift enable
   ``scan_in[5:0]``         in                   chains 0 to 4 ``core_clk``, 5 ``smp_clk``
   ``scan_out[5:0]``        out                  chain outputs
   ``smp_data[31:0]``       in     ``smp_clk``   sample
   ``smp_valid``            in     ``smp_clk``   sample valid
   ``smp_start``            in     ``smp_clk``   window start
   ``ctl_enable``           in     ``core_clk``  channel enable
   ``ctl_alpha[2:0]``       in     ``core_clk``  averaging shift
   ``ctl_clear``            in     ``core_clk``  one-cycle clear request
   ``col_req``              in     ``core_clk``  column request
   ``col_gate[3:0]``        in     ``core_clk``  column gate
   ``cpi_release``          in     ``core_clk``  buffer release
   ``col_valid``            out    ``core_clk``  column word valid
   ``col_data[31:0]``       out    ``core_clk``  column word
   ``cpi_ready``            out    ``core_clk``  a full buffer waits
   ``cpi_buf``              out    ``core_clk``  oldest full buffer
   ``sts_pulses[15:0]``     out    ``core_clk``  accepted pulses
   ``sts_drops[15:0]``      out    ``core_clk``  dropped windows
   ``sts_interval[8:0]``    out    ``core_clk``  largest slot interval
   ``sts_overrun``          out    ``core_clk``  CPI discarded (event)
   ``sts_wq_overflow``      out    ``core_clk``  write queue overflow (event)
   =======================  =====  ============  ======================================

8. Registers
============

The register map and the rules of access are given in the Rectorite-PCA
interface, section 5. Configuration lives in ``cfg_clk`` registers and is
taken into the core domain by ``core_clk`` registers, which are ordinary
synchronous paths. Status counters live in the partitions and sticky bits in
the top's core domain.

9. Size and lane count
======================

9.1 Trial synthesis
-------------------

The first synthesis of the full RTL, at the planned ``LANES = 8``, gave the
figures below (run R1 in the run records). The partition's largest units
were the correlator (0.148 mm2), the window buffers (0.141 mm2), the
interpolator (0.106 mm2) and the reference (0.087 mm2). The top's largest
was the FFT (0.278 mm2).

.. table:: Trial synthesis at LANES = 8

   =========================  ===============  ===========  =============
   Figure                     ``pca_channel``  ``pca_top``  Plan
   =========================  ===============  ===========  =============
   Synthesized cells          46,800           31,807       26,000 / 21,000
   Flip-flops                 3,948            3,522
   Latches                    4,608            1,664
   Standard-cell area         0.701 mm2        0.475 mm2
   Placed cells               51,353           36,103
   =========================  ===============  ===========  =============

9.2 Lane count
--------------

``LANES`` is set within 2 to 8 to come nearest 125,000 placed cells for the
whole block. One lane, with its share of the peak search, adds about 1,930
placed cells and 0.026 mm2 to a partition, so 7,720 cells to the block. The
block placed 241,500 cells at ``LANES = 8`` (four partitions of 51,353 and a
top of 36,103), and every lane count from 2 to 8 stays above 125,000. The
nearest is ``LANES = 2``, which placed 195,600 cells (four partitions of
39,755 and a top of 36,566, run R2).

At ``LANES = 2`` a slot has ``P = 9`` passes and lasts ``32 * 9 + 32 = 320``
core cycles, so a channel accepts a pulse every 320 cycles (2.46 us).

9.3 Outline
-----------

A partition holds its standard cells, their scan twins and 17.5% for tree
and repair buffers, beside its four SRAMs (0.319 mm2), at 62% utilization.
Its die is 1791.84 x 895.86 um (1.605 mm2, runs R8 to R10), within the 1.62 mm2
goal.

The top's core is four partition heights and three channels of 11.34 um
tall (3621.24 um, 958 rows). The channels carry only the partitions' south
pins (scan chains and core reset), so they hold no rows. The core width
follows from the top's own cells and its eight SRAMs at the utilization
target, counted over the core less the partition outlines. The placed
estimate adds 14% to the synthesized cells and their scan twins, the growth
that run R8 measured from synthesis to the routed top. The outline aims at
61%, one point above the 60% floor, because the estimate came within one
point of the routed figure in run R8. That gives a core width of 2333.76 um.

The width is shared from west to east as follows.

.. table:: Top core width

   ==================================  ==========  ==========================================
   Part                                Width (um)  Reason
   ==================================  ==========  ==========================================
   Sample band                         15.36       sample port buffers, diodes and hold
                                                   cells, and the 12 um buffers of the
                                                   ``smp_clk`` trunk; 32 sites, so that the
                                                   partitions stay on the vertical tracks
   Partition column                    1791.84     four partitions
   Gap                                 15.12       ``core_clk`` trunk and the partitions'
                                                   east pins, with no logic placed within
                                                   50 um of a channel mouth
   Logic column                        84.72       at least 80 um (DR-9)
   Bank halo                           10.08       no cells beside the banks, a pair of
                                                   supply stripes
   Bank                                416.64      accumulator SRAM
   ==================================  ==========  ==========================================

The east strip (gap, logic column, halo and bank) is 526.6 um, against 574.6
um in run R8, where a 37.8 um gap and a 40 um halo were kept. The banks'
pins are all on the edge that faces their corridor, so the west halo needs
no room for pin access, and the partitions' east pins face the top's
column registers across the gap. The die adds 20.16 um on the west, 22.68
um on the south and north, and 40.32 um on the east, where every bank
corridor opens and the wires from the southern banks share the vertical
tracks with the logic column. The die is 2394.24 x 3666.60 um (8.779 mm2,
height over width 1.53), within the 8.8 mm2 goal, and the routed top's
utilization is 61.1% (run R10).

This is 1.78 mm2 above the 7.0 mm2 of the requirements' size estimate,
which stays open. The partitions alone take 6.42 mm2. A 7.0 mm2 die needs
a partition no taller than about 771 um, whose core leaves 0.39 mm2 at 62%
for standard cells with their scan twins and growth, against the 0.64 mm2
that a partition places at ``LANES = 2``.

The derivation above does not set the outline. Both levels take release
1.4's die and core from their flow settings (``OUTLINE_DIE`` and
``OUTLINE_CORE``), as the Rectorite-PCA integration notes give them in
section 1, because every signal pin is placed from the pin plan on those
edges and the chip team relies on the outline. The floorplan still makes
the derivation and reports the outline that the utilization target alone
would give, beside the utilization that the fixed outline gives. A
partition that grows beyond its share of the fixed core therefore shows
as a utilization above 62%, not as a larger die.

9.4 Area by unit and kind
-------------------------

The placed standard-cell area of each level is broken down by unit (the
first level of the hierarchy) and by kind, beside the area of the
synthesized netlist. The kinds are plain flip-flops, the extra area of their
scan twins, latches, clock gates, combinational logic, clock tree and trunk
cells, repair buffers, hold buffers, antenna diodes and tie cells. A cell
inserted by the flow is charged to the unit that drives it, and clock, hold
and tie cells to the unit that they serve. ``make area-breakdown`` measures
it and fails unless its totals agree with the synthesis report and the area
measurement of the same databases.

The fixed part is the area that the function holds at one sample per cycle.
In a partition it is the window buffers, the reference array, the
correlator copy, the corner-turn and the capture FIFO, and at the top it is
the FFT. Release 1.0 gave the figures below (run R12, measured in run R13).

.. table:: Routed area of release 1.0

   ================================  ===============  ===========
   Figure                            ``pca_channel``  ``pca_top``
   ================================  ===============  ===========
   Synthesized standard cells        0.554 mm2        0.475 mm2
   Routed standard cells             0.651 mm2        0.602 mm2
   Scan twins, extra area            0.044 mm2        0.051 mm2
   Clock tree and trunk cells        0.024 mm2        0.020 mm2
   Repair buffers                    0.033 mm2        0.041 mm2
   Hold buffers                      0.003 mm2        0.011 mm2
   Tie cells                         0.008 mm2        0.008 mm2
   Fixed part                        0.259 mm2        0.319 mm2
   Rest                              0.392 mm2        0.283 mm2
   Budget for a 7.0 mm2 die          0.41 mm2         0.42 mm2
   ================================  ===============  ===========

The fixed part alone takes 63% of a partition's budget and 76% of the
top's, so the rest would have to fall by 61% in a partition and by 64% at
the top to reach a 7.0 mm2 die. The outline of the requirements is
therefore not expected at fixed function.

9.5 Area recovery
-----------------

Release 1.1 takes area out of the design without changing its function or
any cycle that a port shows (run R13). Three attempts were made: shared and
narrower arithmetic inside the existing cycles, implementation settings,
and a floorplan derived afresh. The kept changes give a partition of
510,296 um2 synthesized and 600,144 um2 routed on a die of 1731.36 x 865.62
um (1.499 mm2), and a top of 418,639 um2 synthesized and 535,896 um2
routed. The partition's die margin is 5.04 um and the top's 10.08 um on the
west and 11.34 um on the south and north, since neither grid has a ring.

The top's strip then sets its width (core width 2268.6 um from the strip
rule against 2260.9 um from the utilization target), so further top
savings gain no die. The die is 2319.36 x 3519.18 um (8.162 mm2, height
over width 1.52), 7.0% below release 1.0, and the routed utilizations are
62.8% and 60.5% (run R14). The requirements' 7.0 mm2 remains 1.16 mm2
away, because the fixed part of section 9.4 and the strip rule bound it.

10. Implementation
==================

10.1 Partition
--------------

The partition's four SRAMs form a 2 x 2 block at the east end, the north
pair at R0 and the south pair at MX, so that all their pins face a central
corridor that opens onto the column pins on the east edge. The ``core_clk``
pin is at the centre of the east edge and the sample pins and ``smp_clk`` on
the west edge. The scan ports and ``core_rst_n`` share the east edge's
corridor with the column pins, because on the south edge their wires ran
along the channel between two partitions and crowded its mouth at the top.
Signals route on Metal1 to Metal5, and the grid uses Metal1
rails, TopMetal1 stripes (the supply pins) and Metal5 stripes across each
SRAM's supply pins.

The ``core_clk`` tree is built with clusters of 8 sinks, buffers every 500
um and a skew bound of 0.3 ns. The corner-turn SRAM clock pins are taken off
the tree and fed from an earlier tap through a head cell beside the tap and
a leaf buffer beside each pin, so that they arrive 0.7 ns before the mean
register arrival at the slow corner (offset CT). The offset is defined and
measured at the slow corner; at the fast corner the same cells give about
0.3 ns. The ``smp_clk`` tree keeps its own latency. In scan shift both
pins carry ``scan_clk``, and the few paths between the two trees get hold
buffers in the partition, which costs far less than delaying the
``smp_clk`` tree and then padding every sample input at the top. Hold is
repaired in both modes with a margin of 0.1 ns. Each SRAM read net
longer than 100 um gets a buffer beside its pin, and every partition input
gets an antenna diode for the top's wires.

10.2 Top
--------

The partitions stand in one column behind the sample band, channel 0 at the
north, with channels of 11.34 um between them. Top wires stay out of the
partitions but for their pins, because the partition's abstract gives its
metal shape by shape. Each signal pin's port holds the pin's own wire on the
pin's layer, and the obstructions keep that layer's minimum spacing from
it, so that the top's router sees the wire as the pin's net. The
accumulator banks stand at the east edge of the southern half in four
pairs, each an MX bank below a 64.26 um corridor and an R0 bank above it.
The top bank is turned to MX, so that its pins face the accumulator's
logic north of the stack. The grid has Metal1 rails, TopMetal1 stripes in
VDD and VSS pairs and TopMetal2 straps that join the partitions' TopMetal1
supply pins. One stripe pair stands in the sample band and the last over
the middle of the banks, and the pitch between them (171.16 um in release
1.1) is the one nearest 150 um that keeps every pair out of the gap, the
logic column and the banks' halo, so that the via stacks leave the logic
column's vertical tracks and the wires that cross over the banks free. The
die adds 10.08 um on the west, 11.34 um on the south and north and 40.32 um
on the east, and a partition's die adds 5.04 um to its core in x and
7.56 um in y, since neither grid has a ring.

Each channel's sample ports and ``smp_clk`` scan chain ends count from
that partition's ``smp_clk`` pin, and in flat timing from the leaf cell
that drives the pin. The partition's own constraints count from its
registers' mean arrival, which is later than the pin, so the pin reference
is the stricter one for hold.

The ``core_clk`` and ``cfg_clk`` multiplexers stand at mid-height in the
gap between the partition column and the logic column, fed from their
south pins through repeaters. From there an H-tree reaches the four
partition ``core_clk`` pins, with its branch points placed by Elmore-delay
zero-skew merging; since the four pins carry equal loads, the merge points
fall at the wire midpoints. The ``smp_clk`` trunk runs the same way in the
sample band. The top's own registers are held to the partitions' mean
register arrival (pin arrival plus the partition's own 1.48 ns in run
R10) by delay
cells. The accumulator's clock gate is fed early from the root, so that
the eight SRAM clock pins arrive 0.7 ns before the top's mean register
arrival (offset ACC); they are aimed 0.1 ns earlier at placement, because
routing slows those paths. After detailed routing each ACC offset is
measured on the routed wires at the slow corner's RC, and the delay cells
of a pin outside its window are resized in place (the Rectorite-PCA clock
skew schedule, section 3.4). Hold is repaired without margin after the
tree and with a margin of 0.07 ns after global routing, and the outputs' hold
in shift mode with 0.3 ns more, because flat timing
counts the shift budgets from the mean arrival over the partitions'
registers too. After global routing, every wire of over 1000 um from a top
cell into an output port buffer gets a repeater at its middle.

10.3 Margins as built
---------------------

Release 1.6 leaves the margins below at the slow corner in mode ``func``,
unless another corner or mode is named. The layout is that of run R35,
and the figures are from run R36, which added the release fill. Setup
slack reads 0.000 ns at both levels, because latches borrow up to their
slack, so the flip-flop, SRAM and borrow figures come from ``make
measure`` at the slow corner's RC with the fill counted (``make
measure-nofill`` in brackets). The hold figures at sign-off are those of
the release sign-off of each level.

.. table:: Margins, release 1.6 (run R36)

   ==========================================  ==================  ==================
   Figure                                      ``pca_channel``     ``pca_top``
   ==========================================  ==================  ==================
   Setup, flip-flop ends                       0.162 (0.244) ns    0.106 (0.253) ns
   Setup, partition-pin ends                                       0.613 (0.714) ns
   Setup, SRAM inputs                          3.140 (3.308) ns    0.610 (0.859) ns
   Largest latch borrow, share of open phase   1.827 ns, 47.5%     1.108 ns, 28.8%
   Slack after borrowing                       0.873 (1.000) ns    0.477 (0.644) ns
   Hold at sign-off, worst mode and corner     0.101 ns            0.062 ns
   Hold, flat (fast), with and without fill                        0.026, 0.019 ns
   Hold buffers, share of cell area            0.34%               1.62%
   Static IR drop, worst rail                  0.062%              0.349%
   ==========================================  ==================  ==================

The worst flip-flop end is ``u_correlator.g_lane[0].u_lane.acc_re_q[21]``
in the partition and ``u_power.square_im[40]`` at the top, and the
top's worst SRAM input is bit 8 of ``A_ADDR`` of accumulator bank 7.
Sign-off extracts without fill, and so the top's sign-off reads the
partition's views extracted without fill. The flow and ``make measure``
keep the views with the fill (section 10.7).

The hold repair margins of 0.1 ns (partition) and 0.07 ns (top) leave
0.101 ns and 0.062 ns at sign-off, both at the fast corner. The
partition's worst hold path runs from ``u_reference.refc_data[8]`` to
``u_correlator.refc_q[8]`` in both modes. The top's runs from
``scan_in[23]`` to the partition pin ``u_channel3/scan_in[5]`` in mode
``func``, and to the scan input of ``u_report.sideband[23]`` at 0.075 ns
in mode ``shift``. At each corner's RC flat hold at the fast corner keeps
+0.026 ns (``core_clk``), +0.031 ns (``smp_clk``) and +0.072 ns
(``scan_clk``) with fill, and +0.036, +0.019 and +0.066 ns without it,
against a floor of +0.011 ns. The top's hold buffers take 8,756.3 of the
10,815.7 um2 that the 2% budget allows. The static drop of the top's
worst rail is VDD's 0.349% (VSS 0.278%), and the partition's VDD's
0.062% (VSS 0.052%).

10.4 RTL freeze
---------------

The RTL was frozen at commit ``f0ef263``, the last change that the first
whole sign-off runs called for. The block reset acts through the
synchronizers of its two domains (section 5), and gate simulation from
random starts passes because the testbench holds its checks until the
first reset has acted. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and its run record
names which. Coverage runs in CI from the freeze on.

The area recovery of release 1.1 changed the RTL under that rule, with the
die-area row of the pending list as its reason (run R13). Every changed
module was compared cycle by cycle with its release 1.0 copy, the
testbench and the model's cases were locked meanwhile, and release 1.1's
RTL at commit ``7cb0927`` is frozen in turn. Release 1.5 changed the RTL
under the same rule, each change with a failing test of the testbench as
its reason: the estimate of sections 3.4 to 3.6, the third window buffer of
section 3.1, the resets of section 5 and an assertion of the corner-turn
that rejected a release which the interface allows.

10.5 Spare cells
----------------

Each level carries groups of spare gates, so that a fix found after
release can be made by a change of the metal and via layers alone. They
are the only cells outside the RTL's function. Every group holds the cells
below, one tie pair included, in 45.12 um of row (170.6 um2).

.. table:: Spare group

   ====================  ===============  =====  ==========
   Cell                  Function         Count  Area (um2)
   ====================  ===============  =====  ==========
   ``sg13g2_sdfrbpq_1``  scan flip-flop   1      63.5
   ``sg13g2_nand2_1``    NAND2            2      14.5
   ``sg13g2_nor2_1``     NOR2             2      14.5
   ``sg13g2_inv_2``      inverter         2      14.5
   ``sg13g2_mux2_1``     MUX2             1      18.1
   ``sg13g2_a21o_1``     AND-OR           1      12.7
   ``sg13g2_buf_2``      buffer           2      18.1
   ``sg13g2_tiehi``      tie high         1      7.3
   ``sg13g2_tielo``      tie low          1      7.3
   ====================  ===============  =====  ==========

The flip-flop is the scan twin with reset that most registers of the
design uses (``sg13g2_dfrbpq_1`` before the scan swap).

The groups stand on a grid of about 200 um. In a partition the grid covers
the core in 9 columns and 4 rows (192.1 x 213.6 um). A site over an SRAM or
its halo moves 30 um clear of it, so 8 of the 36 groups stand at the edges
of the SRAM corridor, beside the arbiter and read capture logic. At the top
the grid covers the strip east of the partition column in 3 columns and 18
rows (169.0 x 195.1 um). Sites in the bank rows are dropped, and sites in
the banks' west halo, corridor mouths included, move into the logic column.
That leaves 27 groups north of the bank stack and 9 in the logic column. No group stands in a channel,
the sample band or a halo.

A group is named by its site, numbered from the south-west corner row by
row, and every cell by its kind and index in the group
(``spare_07_nand2_1``). The tie cells are ``spare_NN_tiehi`` and
``spare_NN_tielo`` on the nets ``spare_NN_high`` and ``spare_NN_low``.
Every input of a combinational spare is on the tie-low net. The flip-flop
has D on the tie-low net, ``RESET_B`` on the tie-high net and its clock on
its domain's root net, behind the port and the scan clock multiplexer but
ahead of every clock gate. A change that uses a spare flip-flop reconnects
only D, Q and ``RESET_B``.

A spare flip-flop is clocked by the domain that most registers within half
a pitch of its site use, because a fix needs a register of the logic beside
it. Every further domain of a level also gets the group nearest the centre
of its registers, so that each clock has at least one spare flip-flop. In
a partition groups 0 and 1, beside the capture FIFO, are on ``smp_clk`` and
the other 34 on ``core_clk``. At the top group 33, beside the register file
at the north edge, is on ``cfg_clk`` and the other 35 on ``core_clk``.

The groups are created after global placement and before the scan chains
are stitched, and the detailed placement legalizes them with the other
cells. The flip-flops join their domain's chains (six per partition, with
405 to 406 flops on ``core_clk`` and 320 on ``smp_clk``, and six at the top
with 588 or 589 on ``core_clk`` and 132 on ``cfg_clk``), so the tree builder
balances them and the scan checks and the shift simulation count them. The
combinational spares, the tie cells and the tie nets are dont_touch from
their creation. The flip-flops become dont_touch once the tree and its
repair are done, since the tree builder stops on a dont_touch sink, and
they are then kept from resizing, buffering and removal.

The outline estimate of each level adds 1% of its placed standard cells
for the spares, so that the function's own cells still meet the
utilization targets. The targets are judged without the spares, and the
spares add at most one point. The table below gives release 1.6's routed
levels (run R36, ``make measure``), and the die before the spares went in
(release 1.1, run R14) beside the frozen outline that holds them.

.. table:: Cost of the spare cells

   ===================================  ===============  ===============
   Figure                               ``pca_channel``  ``pca_top``
   ===================================  ===============  ===============
   Groups                               36               36
   Spare area                           6,139.9 um2      6,139.9 um2
   Share of routed standard cells       0.74%            1.14%
   Die without spares, release 1.1      1.4987 mm2       8.1622 mm2
   Die with spares                      1.5119 mm2       8.2245 mm2
   Die cost                             0.88%            0.76%
   Utilization without spares           77.3%            60.2%
   Utilization with spares              77.8%            60.5%
   ===================================  ===============  ===============

The partition's die is 1739.04 x 869.40 um and the top's 2327.04 x
3534.30 um. The top's width follows the strip rule of section 9.5, so its
own spares widen nothing, and its whole cost comes from the four taller
and wider partitions.

10.6 Metal-only changes
-----------------------

A fix after release is made on the released routed database, so that the
released RTL and scripts still rebuild that database. The RTL change is a
patch in ``eco/``, which ``flow/eco.mk`` applies without fuzz to a copy of
the RTL under ``build/eco``. The copy is synthesized with the released
synthesis script, and its registers are compared with the released
synthesis to find the registers that the patch adds or changes and the
logic that feeds them. That logic is rewritten into the spare kinds of
section 10.5 and mapped onto the nearest free spares, whose pins and the
moved pins of existing cells are reconnected. A new register takes a
spare flip-flop, which is already on its domain's tree, so only its D, Q
and ``RESET_B`` change. Spare buffers are chained behind it until its
hold keeps 0.05 ns by placement estimate. The touched nets lose their
wires and are routed again incrementally, and the layout is written as a
flow variant of its own with its views per corner, each corner in a
session of its own.

Each level's ECO has a sign-off configuration of its own
(``signoff/pca_channel_eco.toml`` and ``signoff/pca_top_eco.toml``) with
the same limits. Its ``[frozen]`` table holds the base layers, placement,
clock tree, pins and outline of the released layout, equivalence is judged
against the patched synthesis, and its own goals allow no cell added,
removed or moved. The top is judged again with the changed partition's
views and GDS, together with the flat timing, offsets and partition clock
pins of ``make measure``.

The flow is rehearsed with ``eco/rehearsal.patch``, which is never
released: it adds one register and two gates inside ``u_peak`` that hold
off a second fraction-done pulse in the cycle after another. The targets
are ``make eco-rehearsal``, ``eco-rehearsal-signoff``,
``eco-rehearsal-top``, ``eco-rehearsal-measure`` and
``eco-rehearsal-record``, and ``make signoff`` leaves them out.

A change clears the metal fill within 10 um of the cells and pins of every
net that it reroutes, and fills only those regions again after routing
(section 10.7). The rest of the fill is set aside while the router works
and put back as it was, because with fill in the database the router
moves other nets' wires up to the fill's spacing. The stage fails if a net
that the change does not touch gets new wires.

10.7 Metal fill and density
---------------------------

Each level is filled after detailed routing, in its database before
extraction and views, so that the flow's parasitics, the partition's
timing views and ``make measure`` count the fill. Fill is floating and
stands in the level's top cell. The partition fills Metal1 to TopMetal1.
The top fills its own area on Metal1 to TopMetal1 and TopMetal2 over the
whole die between its straps, the partitions included, because the straps
cross each partition copy at a different offset. The shapes below are the
project's own rules, tried from the largest down in each gap.

.. table:: Metal fill rules

   ======================  ============================  =====================
   Layers                  Shapes (um)                   Spacing
   ======================  ============================  =====================
   Metal1, Metal4,         5.0 x 2.0, 2.5 x 1.5,         0.5 um
   Metal5                  1.5 x 1.5, 1.0 x 1.0
   Metal2, Metal3          squares of 5.0, 4.0, 3.0,     0.5 um to fill,
                           2.0, 1.5 and 1.0, bars of     0.42 um to other
                           5.0 x 1.0 both ways           metal
   TopMetal1, TopMetal2    10.0 x 5.0, 5.0 x 5.0         3.0 um
   ======================  ============================  =====================

The top is placed, clocked and routed against views of the partition with
a plan fill, which takes the Metal1 to Metal5 rule of the table for Metal2
and Metal3 as well and keeps a 10 um halo round the SRAMs. The release
fill of the table is the partition's last stage, and the top's own fill,
its finish, ``make measure`` and sign-off read the partition with it, so
that a change of the fill alone does not place the top again. Sign-off
extracts without fill, so its views of the partition are the same for
either fill.

Fill is kept out of the regions below, and the fill stage fails if a
shape is left in one.

.. table:: Fill keep-outs

   ====================================  ========================================
   Region                                Layers
   ====================================  ========================================
   SRAMs and a 2 um halo                 every layer
   Signal pins, 10 um around each        every layer
   Spare groups, 2 um around each        Metal1, Metal2
   Partitions at the top, 2 um around    Metal1 to TopMetal1
   Die edge, 2 um                        every layer
   ====================================  ========================================

The spare groups keep their Metal1 and Metal2 free so that a metal-only
change can reach their pins. Decap cells close the gaps of every row
before detailed routing, because the filler cells carry no Activ. Activ
squares of 3.4 um on a 5 um pitch are added to the GDS outside every
cell's outline with 1.1 um of margin. Density is judged by sign-off with
the kit's rules on the top's merged GDS. The partition's sign-off leaves
those rules out, because the partition alone has no TopMetal2; alone, it
also stands under the Metal2 minimum (33.92% in run R36), which its four
copies and the top's own fill make up on the die (Rectorite-PCA
integration notes, section 5.4).

10.8 Grid current density
-------------------------

Every segment and via of the supply grid is held to the kit's DC current
density limits (SG13G2 Process Specification, section 2.15) for its layer
and width, with the currents of sign-off's static IR run at the slow
corner. The kit gives its limits at 105 C. They are moved to 125 C by
Black's equation with an activation energy of 0.9 eV and a current
exponent of 2, values typical of aluminium lines and not the kit's, so the
limits at 125 C are estimates. ``make measure`` runs the check at both
levels. Clock nets are held to no alternating-current limit, because the
kit's documents give none.
