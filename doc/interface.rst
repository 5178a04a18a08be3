.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of the block
.. ===========================================================================

=============================
Rectorite-PCA interface
=============================

1. Overview
===========

Rectorite-PCA takes four sample streams on its west edge, one for each
transmitter channel, and gives one 64-bit result per measurement gate on its
east edge at the end of every accumulation period. A host configures it over
AXI4-Lite on the north edge. Clocks, resets and scan enter on the south
edge. This document gives everything that can be seen at the ports and in
the registers. The processing itself is defined in the Rectorite-PCA
specification, sections 2 to 4.

2. Clocks and resets
====================

2.1 Clocks
----------

The block has four clock ports.

.. table:: Clock ports

   ============  ==========  =====================================================
   Port          Period      Requirement
   ============  ==========  =====================================================
   ``core_clk``  7.692 ns    chip clock, 130 MHz
   ``cfg_clk``   15.384 ns   ``core_clk`` divided by 2 in the chip clock block,
                             rising edges aligned with those of ``core_clk``
   ``smp_clk``   10.0 ns     from the digitizer capture block, asynchronous to
                             the others
   ``scan_clk``  40.0 ns     tester clock, used in scan shift only
   ============  ==========  =====================================================

``cfg_clk`` must run whenever ``core_clk`` runs, because the reset of the
core domain reaches the AXI slave through ``cfg_clk`` registers.

2.2 Resets
----------

Each clock domain has its own active-low reset port (``core_rst_n``,
``cfg_rst_n``, ``smp_rst_n``). A reset may be asserted at any time, without
regard to any clock, and must be held low for at least 16 cycles of its own
clock, with ``core_clk`` and ``cfg_clk`` running. Release may also be
asynchronous.

The core reset acts within 12 ``core_clk`` edges after ``core_rst_n`` falls
and ends 12 edges after it rises, at the same edge in every partition and in
the top. Before it acts, the AXI ready outputs have fallen, so no AXI transfer
is accepted while the core is in reset. After release, the AXI ready outputs
rise once the core reset has ended.

``core_rst_n`` and ``smp_rst_n`` low together is a block reset, as at
power-up. It resets the core at once, without a clock edge, and clears the
AXI ready outputs at the same time. The block reset ends as the core reset
does, 12 ``core_clk`` edges after ``core_rst_n`` rises. Every register of the
block has its reset value once every reset port has been low together and
``core_clk``, ``cfg_clk`` and ``smp_clk`` have each given one rising edge.

The table below gives the effect of each reset asserted alone.

.. table:: Reset of one domain alone

   ==============  ============================================================
   Reset           Effect
   ==============  ============================================================
   ``smp_rst_n``   The sample ports ignore ``valid`` and ``start``. A window in
                   progress is discarded, and samples not yet in a window
                   buffer are lost. Complete windows, the reference, the
                   corner-turn memory and all results are kept. Capture
                   restarts at the first ``start`` after release.
   ``core_rst_n``  All processing stops and returns to idle. ``res_valid`` is
                   low, the sample ports ignore ``valid`` and ``start``, and the
                   AXI ready outputs are low. Windows, references, CPIs and
                   accumulations in progress are lost, and after release every
                   channel starts with an empty reference and CPI buffer 0.
                   Register contents on ``cfg_clk`` are kept, status counters
                   and sticky bits are cleared.
   ``cfg_rst_n``   The registers return to their reset values, and every
                   channel is disabled from its next window on. Windows
                   already accepted are processed and reported. Status in the
                   core domain is kept.
   ==============  ============================================================

A transfer in the first cycle after a reset ends is taken normally. A
sample port accepts a window whose ``start`` comes 16 or more ``smp_clk``
cycles after the later of ``smp_rst_n`` and ``core_rst_n`` has risen, and
ignores an earlier one together with the rest of its window. An AXI request
that is presented while the ready outputs are still low is accepted in the
cycle they rise.

3. Sample ports
===============

There is one sample port for each channel C (0 to 3), on ``smp_clk``.

.. table:: Sample port

   ========================  ====  ===============================================
   Port                      Dir   Description
   ========================  ====  ===============================================
   ``chC_smp_data[31:0]``    in    sample, I in bits 31:16, Q in bits 15:0,
                                   two's complement
   ``chC_smp_valid``         in    ``chC_smp_data`` holds a sample
   ``chC_smp_start``         in    with ``valid``, this sample begins a window
   ========================  ====  ===============================================

A window is the 48 valid samples that follow a ``start``, counting the
``start`` sample itself. ``valid`` may fall between samples for any number
of cycles. A ``start`` before a window is complete discards it and begins a
new one. ``start`` without ``valid`` and valid samples outside a window are
ignored.

A window is accepted if, at its first sample, its channel is enabled and one
of the channel's two window buffers is free. Otherwise it is ignored, and if
the channel was enabled it is counted as dropped (``CHn_DROPS`` and
``STATUS`` bit n). Accepted windows are processed in arrival order, one
every 128 core cycles at most, so windows that arrive no faster than that on
average are all accepted.

4. Result stream
================

.. table:: Result port

   ===================  ====  ===============================================
   Port                 Dir   Description
   ===================  ====  ===============================================
   ``res_data[63:0]``   out   result word
   ``res_valid``        out   ``res_data`` holds a result
   ``res_ready``        in    the reporting block takes the result
   ===================  ====  ===============================================

A result is transferred in a cycle where ``res_valid`` and ``res_ready`` are
both high. While ``res_valid`` is high and ``res_ready`` is low,
``res_data`` and ``res_valid`` hold. The result word is laid out as below.

.. table:: Result word

   ========  ==============================================================
   Bits      Field
   ========  ==============================================================
   63:62     channel
   61:58     gate
   57:52     peak sideband bin, 1 to 63
   51:26     zero-Doppler power, shifted right by the report shift and
             saturated to 26 bits
   25:0      peak sideband power, shifted and saturated likewise
   ========  ==============================================================

One result leaves for each of the 16 gates of each channel at the end of
every accumulation period. A channel's results leave in gate order and
period order, and results of different channels may interleave only
between periods. The last corner-turn read of a gate's column and that
gate's result at the port are at most 90 ``core_clk`` cycles apart while
``res_ready`` is high.

Back-pressure never loses a result. While results cannot leave, the top
stops reading CPIs, and a channel whose both CPI buffers are full discards
whole CPIs (``STATUS`` bits 7:4) until a buffer is released. The periods
of that channel then contain fewer CPIs than programmed: a discarded CPI is
not counted towards a period.

5. AXI4-Lite slave
==================

5.1 Transfers
-------------

The slave follows AXI4-Lite on ``cfg_clk`` with a 12-bit address and 32-bit
data. ``axi_awprot`` and ``axi_arprot`` are ignored, and so are address bits
1:0. Byte lanes whose ``axi_wstrb`` bit is low are not written, and command
bits in them count as 0. Write address and write data may
arrive in either order or together. Every response is OKAY. Each direction
takes one transaction at a time.

A read and a write accepted in the same cycle both take effect, and the read
returns the value from before the write. A write takes effect one cycle
after both its address and its data have been accepted. A command that reaches the core
domain (CLEAR, or a write of 1 to a STATUS bit) acts in exactly one
``core_clk`` cycle.

5.2 Registers
-------------

The registers are listed below at their byte offsets. Unmapped offsets and
unused bits read 0, and writes to them and to read-only registers are
ignored.

.. table:: Register map

   =======  ==============  ====  =====================================================
   Offset   Name            Type  Fields
   =======  ==============  ====  =====================================================
   0x000    ID              RO    0x50434101
   0x004    CTRL            RW    [3:0] channel enable, reset 0
   0x008    CLEAR           WO    [3:0] clear the reference of channel c; reads 0
   0x00C    ALPHA           RW    [2:0] averaging shift, reset 3
   0x010    ACCUM           RW    [7:0] CPIs per period, reset 1, 0 acts as 1;
                                  [12:8] power shift, reset 0;
                                  [20:16] report shift, reset 0
   0x014    STATUS          W1C   [3:0] window dropped, [7:4] CPI discarded,
                                  [11:8] write queue overflow, one bit per
                                  channel, sticky, reset 0
   0x018    RESULTS         RO    [15:0] results sent, wrapping, reset 0
   0x020    CHn_PULSES      RO    [15:0] accepted pulses of channel n, wrapping,
                                  at 0x020 + 16n
   0x024    CHn_DROPS       RO    [15:0] dropped windows of channel n, wrapping,
                                  at 0x024 + 16n
   0x028    CHn_INTERVAL    RO    [8:0] largest core cycles between two slot
                                  starts of channel n while a window waited,
                                  saturating, at 0x028 + 16n
   =======  ==============  ====  =====================================================

5.3 Settings while running
--------------------------

A setting written while the block runs takes effect at a defined boundary
of each channel, so that no pulse, CPI or period mixes two settings.

.. table:: When settings take effect

   ==========================  ===================================================
   Setting                     Takes effect
   ==========================  ===================================================
   CTRL enable of channel n    at the first sample of channel n's next window
   ALPHA                       at the next slot start of each channel
   CLEAR of channel n          at the next slot start of channel n, whose pulse
                               then loads the reference
   ACCUM                       at the first column of each channel's next
                               accumulation period
   ==========================  ===================================================

A STATUS bit whose event occurs in the same core cycle as a write of 1 to it
stays set. Writing CLEAR twice before the next slot start clears once.

``CHn_PULSES`` counts every accepted window, including the pulses of a CPI
that is later discarded. A window that arrives while its channel is disabled
is not counted as dropped, whether or not a buffer was free. STATUS lives in
the core domain and is kept through ``cfg_rst_n``.

6. Scan
=======

``scan_mode`` selects ``scan_clk`` for every register and bypasses the reset
synchronizers, so that the reset ports drive every register. ``scan_en``
selects shift. The block has 30 chains of at most 1,000 flip-flops:
``scan_in[6c+5:6c]`` and ``scan_out[6c+5:6c]`` belong to channel c (five
``core_clk`` chains and one ``smp_clk`` chain), ``scan_in[28:24]`` and
``scan_out[28:24]`` are the top's ``core_clk`` chains, and ``scan_in[29]``
and ``scan_out[29]`` its ``cfg_clk`` chain. The latch arrays and SRAMs are
not in the chains, and the SRAMs are disabled while ``scan_mode`` is high.
In functional operation ``scan_mode`` and ``scan_en`` are held low.

7. Port timing
==============

Every ``core_clk`` and ``cfg_clk`` port budget counts from the mean
arrival of the port's clock at the block's own registers, not from the
clock port. The neighbouring blocks (the reporting block on the east and
the control fabric on the north) must therefore be clocked with the same
insertion delay from the chip clock as this block's registers, so that a
budget means the same on both sides. The mean arrival at the block's
registers, from the clock port, is given below for the routed top of run
R10 (commit ``ee60a59``).

No ``smp_clk`` register lies in the top itself, so the sample budgets and
the ``smp_clk`` scan chain budgets count from the ``smp_clk`` port. The
partitions' ``smp_clk`` registers lie 1.25 ns behind their partition pin at
the slow corner (run R10), and the top's trunk comes before that; the top
delays the sample inputs for hold. The partitions' scan outputs are built
to drive 0.20 pF at a slew of at most 0.4 ns, since the top carries the
chain ends to its south edge without repeaters.

.. table:: Mean register arrival from the clock port, run R10

   ============  ==========  ==========  ==========
   Clock         Slow        Typical     Fast
   ============  ==========  ==========  ==========
   ``core_clk``  2.94 ns     1.85 ns     1.23 ns
   ``cfg_clk``   2.83 ns     1.76 ns     1.16 ns
   ============  ==========  ==========  ==========

The budgets and the driver and load that the constraints assume at each port
are listed below.

.. list-table:: Port budgets, drivers and loads
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Driver
     - Load
   * - ``chC_smp_*``
     - ``smp_clk``
     - 0.8 to 4.0
     - n/a
     - ``sg13g2_buf_4``
     - n/a
   * - ``res_ready``
     - ``core_clk``
     - 0 to 3.1
     - n/a
     - ``sg13g2_buf_4``
     - n/a
   * - ``res_data``, ``res_valid``
     - ``core_clk``
     - n/a
     - 0 to 3.1
     - n/a
     - 10 fF
   * - ``axi_*`` inputs
     - ``cfg_clk``
     - 0 to 7.7
     - n/a
     - ``sg13g2_buf_4``
     - n/a
   * - ``axi_*`` outputs
     - ``cfg_clk``
     - n/a
     - 0 to 7.7
     - n/a
     - 10 fF
   * - clock ports
     - n/a
     - n/a
     - n/a
     - ``sg13g2_buf_8``
     - n/a
   * - resets, ``scan_*``
     - n/a
     - n/a
     - n/a
     - ``sg13g2_buf_4``
     - 10 fF

The reset ports are asynchronous and carry a
delay bound of 6.0 ns to every synchronizer and no hold check. In
functional mode ``scan_in`` and ``scan_out`` of each chain are timed on that
chain's clock at half its period. In scan shift every port is timed on
``scan_clk`` with 8.0 ns in and out.
