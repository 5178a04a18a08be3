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

The ports of ``pca_top`` are listed below by group. The ports of the
channel partition are given in section 8.

.. table:: Ports of the block

   ========================================  =====  ============  =======
   Ports                                     Dir    Clock         Section
   ========================================  =====  ============  =======
   ``core_clk``, ``cfg_clk``,                in                   2.1
   ``smp_clk``, ``scan_clk``
   ``core_rst_n``, ``cfg_rst_n``,            in     none          2.2
   ``smp_rst_n``
   ``chC_smp_data[31:0]``,                   in     ``smp_clk``   3
   ``chC_smp_valid``, ``chC_smp_start``,
   C = 0 to 3
   ``res_data[63:0]``, ``res_valid``         out    ``core_clk``  4
   ``res_ready``                             in     ``core_clk``  4
   ``axi_*``, 19 ports                       both   ``cfg_clk``   5.1
   ``scan_mode``, ``scan_en``                in     none          6
   ``scan_in[29:0]``                         in     per chain     6
   ``scan_out[29:0]``                        out    per chain     6
   ========================================  =====  ============  =======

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

``smp_clk`` may also run slower than 100 MHz, or stop at any time.
``core_clk`` and ``cfg_clk`` may stop together while no window arrives.

``cfg_clk`` must run whenever ``core_clk`` runs, because the reset of the
core domain reaches the AXI slave through ``cfg_clk`` registers.

2.2 Resets
----------

Each clock domain has its own active-low reset port (``core_rst_n``,
``cfg_rst_n``, ``smp_rst_n``). A reset may be asserted at any time, without
regard to any clock, and must be held low for at least 16 cycles of its own
clock, with ``core_clk`` and ``cfg_clk`` running. Release may also be
asynchronous. Each port is synchronized inside the block and acts at a
rising edge of its own clock, so no output changes between clock edges,
except the AXI ready and valid outputs, which ``cfg_rst_n`` clears at once.

The core reset acts within 12 ``core_clk`` edges after ``core_rst_n`` falls
and ends 12 edges after it rises, at the same edge in every partition and in
the top. ``res_valid`` falls at the edge at which it acts. Before it acts,
the AXI ready outputs have fallen at a ``cfg_clk`` edge, so no AXI transfer
is accepted while the core is in reset. After release, the AXI ready outputs
rise once the core reset has ended.

``core_rst_n`` and ``smp_rst_n`` low together is a block reset, as at
power-up. Each of them acts as it does alone, and the block reset ends as
the core reset does, 12 ``core_clk`` edges after ``core_rst_n`` rises. Every
register of the block has its reset value once every reset port has been
held low for its 16 cycles, with ``core_clk``, ``cfg_clk`` and ``smp_clk``
running.

The table below gives the effect of each reset asserted alone.

.. table:: Reset of one domain alone

   ==============  ============================================================
   Reset           Effect
   ==============  ============================================================
   ``smp_rst_n``   The sample ports take the samples of the first ``smp_clk``
                   edge after ``smp_rst_n`` falls and ignore ``valid`` and
                   ``start`` from the second edge on (the third if the first
                   edge comes within a setup time of the fall). Each sample
                   taken is written whole, so a window whose 48th sample was
                   taken is complete and kept. A window that is not complete
                   by then is discarded. Complete windows, the reference, the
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
                   core domain is kept. The AXI ready and valid outputs fall
                   at once, as the AXI reset allows. The registers are reset
                   at the second ``cfg_clk`` edge after ``cfg_rst_n`` falls
                   (the third if the first edge comes within a setup time of
                   the fall). A transaction in progress ends without a
                   response. The ready outputs rise again at the fifth or
                   sixth ``cfg_clk`` edge after ``cfg_rst_n`` rises.
   ==============  ============================================================

A transfer in the first cycle after a reset ends is taken normally. A
sample port accepts a window whose ``start`` comes 16 or more ``smp_clk``
cycles after the later of ``smp_rst_n`` and ``core_rst_n`` has risen. It may
accept or ignore an earlier one, always together with the rest of its
window. An AXI request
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
of the channel's three window buffers is free. Otherwise it is ignored, and
if the channel was enabled it is counted as dropped (``CHn_DROPS`` and
``STATUS`` bit n). Accepted windows are processed in arrival order, one
every 320 core cycles (2.46 us) at most, so windows whose starts are at
least 320 core cycles apart are all accepted, whatever their gaps.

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
whole CPIs (``STATUS`` bits 7:4) until a buffer is released. A discarded
CPI is not counted towards a period, so a period still holds the programmed
number of CPIs and lasts longer.

5. AXI4-Lite slave
==================

5.1 Transfers
-------------

The slave follows AXI4-Lite on ``cfg_clk`` with a 12-bit address and 32-bit
data. Its ports are listed below.

.. table:: AXI4-Lite ports

   ======================  ====  ==============================================
   Port                    Dir   Description
   ======================  ====  ==============================================
   ``axi_awaddr[11:0]``    in    write address
   ``axi_awprot[2:0]``     in    ignored
   ``axi_awvalid``         in    write address valid
   ``axi_awready``         out   write address accepted
   ``axi_wdata[31:0]``     in    write data
   ``axi_wstrb[3:0]``      in    byte lanes written
   ``axi_wvalid``          in    write data valid
   ``axi_wready``          out   write data accepted
   ``axi_bresp[1:0]``      out   always 0 (OKAY)
   ``axi_bvalid``          out   write response valid
   ``axi_bready``          in    write response taken
   ``axi_araddr[11:0]``    in    read address
   ``axi_arprot[2:0]``     in    ignored
   ``axi_arvalid``         in    read address valid
   ``axi_arready``         out   read address accepted
   ``axi_rdata[31:0]``     out   read data
   ``axi_rresp[1:0]``      out   always 0 (OKAY)
   ``axi_rvalid``          out   read data valid
   ``axi_rready``          in    read data taken
   ======================  ====  ==============================================

``axi_awprot`` and ``axi_arprot`` are ignored, and so are address bits
1:0. Byte lanes whose ``axi_wstrb`` bit is low are not written, and command
bits in them count as 0. Write address and write data may
arrive in either order or together. Every response is OKAY. Each direction
takes one transaction at a time. ``axi_bvalid`` rises two cycles after the
later of the write address and the write data is accepted, and
``axi_rvalid`` with the read data two cycles after the read address is
accepted. A new address is accepted only once the response of the previous
transaction in the same direction has been taken.

A read and a write accepted in the same cycle both take effect, and the read
returns the value from before the write. A write takes effect one cycle
after both its address and its data have been accepted. A read accepted in
any later cycle returns the new value. A command that reaches the core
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
   0x020    CHn_PULSES      RO    [15:0] windows of channel n that started a
                                  slot, wrapping, at 0x020 + 16n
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
stays set. Writing CLEAR twice before the next slot start clears once, and a
clear that reaches the channel in the cycle of a slot start applies to that
slot. A read of a counter or of STATUS returns its value at one
``cfg_clk`` edge, so an event in the cycles around the read may or may not
be included. That order is free, and the event is counted in the next
read.

``CHn_PULSES`` counts the windows that start a slot, including the pulses
of a CPI that is later discarded. A window that arrives while its channel is disabled
is not counted as dropped, whether or not a buffer was free. STATUS and RESULTS
live in the core domain. ``core_rst_n`` clears them and ``cfg_rst_n`` keeps
them.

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
In functional operation ``scan_mode`` and ``scan_en`` are held low. While
``scan_mode`` is high the reset ports reach the registers directly, so they
must be held high during shift.

7. Port timing
==============

Every ``core_clk`` and ``cfg_clk`` port budget counts from the mean
arrival of the port's clock at the block's own registers, not from the
clock port. The neighbouring blocks (the reporting block on the east and
the control fabric on the north) must therefore be clocked with the same
insertion delay from the chip clock as this block's registers, so that a
budget means the same on both sides. The mean arrival at the block's
registers, from the clock port, is given below for release 1.6, as
sign-off's clock check of run R36 reports it.

No ``smp_clk`` register lies in the top itself. Each channel's sample
budgets and its ``smp_clk`` scan chain budgets count from the ``smp_clk``
edge at that channel's partition pin. The partition's own constraints
count from its registers' mean arrival, which is later, so the pin
reference is the stricter one for hold. The partitions' ``smp_clk``
registers lie 0.88 ns behind that pin at the slow corner (0.57 ns typical,
0.39 ns fast, run R36). The partitions' scan outputs are built
to drive 0.20 pF at a slew of at most 0.4 ns, since the top carries the
chain ends to its south edge without repeaters.

.. table:: Mean register arrival from the clock port, run R36

   ============  ==========  ==========  ==========
   Clock         Slow        Typical     Fast
   ============  ==========  ==========  ==========
   ``core_clk``  3.06 ns     1.93 ns     1.29 ns
   ``cfg_clk``   3.19 ns     2.02 ns     1.37 ns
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
``scan_clk`` with 8.0 ns in and out, counted from the mean arrival of
``scan_clk`` at the registers (3.45 ns slow, 2.17 ns typical and 1.46 ns fast
in run R36).

8. Channel partition
====================

8.1 Ports
---------

The channel partition ``pca_channel`` is delivered as a hard block of its
own, placed four times in the top. Every input is captured by a register
before any logic and every output is driven by a register. Its ports are
listed below.

.. table:: Partition ports

   =======================  ====  ============  ===============================================
   Port                     Dir   Clock         Description
   =======================  ====  ============  ===============================================
   ``core_clk``             in                  main clock, from the top's multiplexer
   ``smp_clk``              in                  sample clock, from the top's multiplexer
   ``core_rst_n``           in    none          core reset, from the top's port
   ``smp_rst_n``            in    none          sample reset, from the top's port
   ``scan_mode``            in    none          test mode
   ``scan_en``              in    none          scan shift enable
   ``scan_in[5:0]``         in    per chain     chains 0 to 4 on ``core_clk``, 5 on ``smp_clk``
   ``scan_out[5:0]``        out   per chain     chain outputs
   ``smp_data[31:0]``       in    ``smp_clk``   sample, as ``chC_smp_data``
   ``smp_valid``            in    ``smp_clk``   sample valid, as ``chC_smp_valid``
   ``smp_start``            in    ``smp_clk``   window start, as ``chC_smp_start``
   ``ctl_enable``           in    ``core_clk``  channel enable, taken at a window's first sample
   ``ctl_alpha[2:0]``       in    ``core_clk``  averaging shift, taken at a slot start
   ``ctl_clear``            in    ``core_clk``  one-cycle clear request
   ``col_req``              in    ``core_clk``  one-cycle column request
   ``col_gate[3:0]``        in    ``core_clk``  gate of the requested column, with ``col_req``
   ``cpi_release``          in    ``core_clk``  one-cycle release of the oldest full buffer
   ``col_valid``            out   ``core_clk``  ``col_data`` holds a column word
   ``col_data[31:0]``       out   ``core_clk``  column word, one pulse of the gate
   ``cpi_ready``            out   ``core_clk``  a full buffer waits
   ``cpi_buf``              out   ``core_clk``  the oldest full buffer, 0 or 1
   ``sts_pulses[15:0]``     out   ``core_clk``  accepted pulses, wrapping
   ``sts_drops[15:0]``      out   ``core_clk``  dropped windows, wrapping
   ``sts_interval[8:0]``    out   ``core_clk``  largest slot interval while a window waited
   ``sts_overrun``          out   ``core_clk``  one-cycle event, a CPI was discarded
   ``sts_wq_overflow``      out   ``core_clk``  one-cycle event, the write queue overflowed
   =======================  ====  ============  ===============================================

The top drives ``ctl_enable``, ``ctl_alpha`` and ``ctl_clear`` from the
registers of section 5, and reads the status outputs into ``CHn_PULSES``,
``CHn_DROPS``, ``CHn_INTERVAL`` and ``STATUS``. The sample ports behave as
in section 3.

8.2 Column read and buffer release
----------------------------------

A CPI buffer is full once the gates of its 64th pulse are all written.
``cpi_ready`` is high while a full buffer waits, and ``cpi_buf`` names the
oldest one. Buffers fill and are released in turn, starting with buffer 0
after a core reset. A column is read by a one-cycle ``col_req`` with
``col_gate``, which is allowed only while ``cpi_ready`` is high. If
``col_req`` is high in cycle t, ``col_valid`` is high in cycles t+5 to t+68,
and ``col_data`` carries pulses 0 to 63 of that gate of buffer ``cpi_buf`` in
order. The next ``col_req`` may follow 64 cycles after the previous one,
not sooner. The reader requests the 16 columns of a CPI once each, in gate
order.

Once the last column's data has arrived, a one-cycle ``cpi_release`` frees
the buffer. ``cpi_ready`` can stay high for a few cycles after a release, so
the reader must serve the partition only when ``cpi_buf`` equals the buffer
that it expects next.

The outcomes where requests meet on one resource are listed below.

.. table:: Partition requests that meet

   ==========================================  ==========================================
   Case                                        Outcome
   ==========================================  ==========================================
   Column read and gate write to one bank in   The read is served. The write waits in an
   one cycle                                   8-entry queue and is written in a later
                                               free cycle of its bank.
   ``cpi_release`` in the cycle of the first   The release counts from the next cycle, so
   gate write of a new CPI into that buffer    that CPI is discarded and ``sts_overrun``
                                               pulses.
   ``cpi_release`` while ``cpi_ready`` is low  Ignored.
   ``ctl_clear`` in the cycle of a slot start  The clear applies to that slot.
   Two ``ctl_clear`` pulses before a slot      One clear.
   start
   ==========================================  ==========================================

At most 8 gate writes can meet one column read, so the queue does not
overflow in operation. ``sts_wq_overflow`` pulses if it ever does.

8.3 Port timing
---------------

The partition's budgets count from the mean arrival of each clock at the
partition's own registers, measured from its clock pin. In sign-off's
clock check of run R36 that is 1.77 ns (slow), 1.11 ns (typical) and
0.73 ns (fast) for ``core_clk`` and 0.88 ns, 0.57 ns and 0.39 ns for
``smp_clk``. The budgets are listed below.

.. table:: Partition port budgets, ``func``

   ==========================================  ============  ==============  ===============
   Ports                                       Clock         Input (ns)      Output (ns)
   ==========================================  ============  ==============  ===============
   ``smp_data``, ``smp_valid``, ``smp_start``  ``smp_clk``   0.8 to 4.3      n/a
   ``ctl_*``, ``col_req``, ``col_gate``,       ``core_clk``  0.1 to 2.6      n/a
   ``cpi_release``
   ``col_valid``, ``col_data``, ``cpi_*``,     ``core_clk``  n/a             -0.1 to 2.4
   ``sts_*``
   ``scan_in[4:0]``, ``scan_out[4:0]``         ``core_clk``  0 to 3.846      0 to 3.846
   ``scan_in[5]``, ``scan_out[5]``             ``smp_clk``   0 to 5.0        0 to 5.0
   ==========================================  ============  ==============  ===============

Every input is assumed to be driven by an ``sg13g2_buf_4`` (``sg13g2_buf_8``
for the clock pins) and every output to drive 20 fF. The scan outputs are
built to drive 0.20 pF at a slew of at most 0.4 ns. The reset pins carry a
delay bound of 3.0 ns to every synchronizer and no hold check. In scan shift
every port is timed on ``scan_clk`` with 10.0 ns in and out.
