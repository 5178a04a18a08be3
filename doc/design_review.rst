.. ===========================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ===========================================================================

=========================
Design review findings
=========================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. The
table below lists every fault that they showed, with the failing case, its
severity, the fix now in the specification, and the testbench run or flow
step that covers it. Runs are the testbench's ``+test`` names, and every
one of them passed on the RTL and on the final netlists in run R10.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The reference was loaded by the first pulse only during the next
       slot, after that slot's copy was taken, so the second pulse after
       reset or a clear correlated against an empty reference and its gates
       were shifted by four gates.
     - serious
     - A first pulse is not correlated and loads the reference from its
       window samples 8 to 39 in its own slot, before the next copy is
       taken (specification 3.3).
     - ``first_pulse``: identical pulses after reset and after a clear give
       identical gates in every pulse of the CPI.
   * - DR-2
     - The realignment waited for the next pulse, so the last pulse of a
       burst of exactly one CPI was never written and the CPI never
       reported.
     - serious
     - The realignment starts as soon as fraction and phase are known, and
       the copy for slot n+1 is loaded when slot n's passes end
       (specification 3.2, 3.3).
     - ``burst``: one CPI exactly, at the rated and at a long interval.
   * - DR-3
     - ``cpi_ready`` stays high for a few cycles after a release, and the
       round robin served the same buffer twice.
     - serious
     - Buffers strictly alternate and the top serves a channel only when
       ``cpi_buf`` equals the buffer it expects next (specification 3.8,
       4.1).
     - ``single`` and ``workload``: no duplicate or missing result; an
       assertion in the scheduler.
   * - DR-4
     - One 8-bit window read port could not serve the correlator and the
       realignment in one slot (152 reads in 128 cycles).
     - serious
     - Each window buffer has its own 32-bit read port, owned by one reader
       at a time (specification 3.1).
     - ``workload``: ``FIGURE pulse_interval_cycles``, 320 cycles at
       ``LANES = 2`` against the limit of 320 (run R10).
   * - DR-5
     - Priming the lane shift register for every pass made the passes 117
       cycles long at ``LANES = 8``.
     - serious
     - A shadow register keeps each pass's first samples for the next pass,
       so the passes take 32P + LANES - 1 cycles (specification 3.2).
     - ``workload``: the same figure (run R10).
   * - DR-6
     - ``core_rst_n`` alone left the sample FIFO's write side running, so
       the read side saw stale and duplicated entries.
     - serious
     - The FIFO has its own reset, asserted while either reset is low, and
       the port ignores ``valid`` and ``start`` meanwhile (specification 5).
     - ``reset_core``: reset in mid-window with samples arriving, then a
       start in the first cycle after release.
   * - DR-7
     - Gates, the interpolator, the rotator and the FFT overflowed at full
       scale.
     - serious
     - Gates are rounded means, the interpolator and rotator saturate to 16
       bits, and the FFT output is 23 bits with a 46-bit power
       (specification 3.7, 4.2, 4.3).
     - ``edges``: full-scale, saturating and rotating-sign cases against
       the model.
   * - DR-8
     - The partition and top area budgets cannot hold the planned cell
       counts, so the 7.0 mm2 outline is at risk.
     - serious
     - Latch arrays for the channel storage and the FFT's long delay
       lines, shared arithmetic, ``LANES`` set from the trial synthesis, and
       an outline above 7.0 mm2 reported as open (specification 9).
     - The trial synthesis area report (run R1) and the floorplan
       script's outline figure. Still open: the die is 8.779 mm2 in run
       R10, within the 8.8 mm2 goal and 1.78 mm2 above the estimate,
       because ``LANES = 2`` is the least lane count (specification 9.3).
   * - DR-9
     - A bank with two 40 um halos left about 23 um beside the accumulator
       banks for the bin broadcast and the southern column buses.
     - serious
     - Banks flush with the core's east edge with a west halo only, 20 um
       between die and core, and a logic column of at least 80 um.
     - The top's floorplan script and the global-route overflow report.
       The strip was derived again in RF-1 (logic column 84.72 um, run
       R10).
   * - DR-10
     - A one-core-cycle event on an odd edge is never seen by ``cfg_clk``,
       and a one-``cfg_clk`` strobe acts on two core edges.
     - minor
     - Sticky bits are held in the core domain and AXI commands are
       edge-detected to one core cycle (specification 5, 8).
     - ``axi``: a one-cycle event and a clear that acts once.
   * - DR-11
     - The setup of ``A_MEN`` and ``A_WEN`` is positive (0.3 to 1.0 ns at
       the slow corner), so the arbiter path into the macro is a real path.
     - minor
     - The arbiter path is budgeted at about 6 ns with the early macro
       clock, and the arbiter keeps the logic into the pins shallow.
     - Sign-off timing in both modes (run R10), and the SRAM setup margin
       of ``make measure`` (0.829 ns at the top, 4.529 ns in the
       partition, slow corner, run R10).
   * - DR-12
     - Asynchronous reset assertion cleared configuration while the core
       captured it, and cleared the FIFO read side while the window
       assembler sampled it.
     - minor
     - ``cfg_rst_n`` acts through a synchronizer and is asserted on a
       ``cfg_clk`` edge, as are the core and sample resets on edges of
       their own clocks. The FIFO read side and the current window are reset
       by the same synchronized reset.
     - ``reset_cfg``, ``reset_smp``, phase ``block_reset`` of ``axi`` and
       ``make probe-reset-edges``.
   * - DR-13
     - An AXI output from a ``core_clk`` register misses the 7.7 ns output
       budget by 8 ps before clock-to-output.
     - minor
     - Every AXI output is driven by a ``cfg_clk`` register.
     - Sign-off timing of the ``axi_*`` outputs in mode ``func`` (run
       R10).
   * - DR-14
     - The top's 60% utilization target was on a different basis from the
       sign-off figure, which counts the partitions as macros.
     - minor
     - The top's utilization counts its own cells and SRAMs over the core
       less the partition outlines, computed by the floorplan script.
     - The floorplan check in CI and ``make measure`` (61.1%, run R10).

2. Second reading
=================

A second reading of the plan worked five more cases. Each held against the
plan and was settled in the specification.

.. list-table:: Second reading
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``smp_rst_n`` alone asserted the FIFO read side's reset
       asynchronously in the running core domain, so a completing window
       could be half recorded.
     - serious
     - The FIFO read side and the current window are reset synchronously in
       ``core_clk``, assertion included, and the write pointer is cleared
       only once the read side is in reset (specification 5).
     - ``reset_smp``.
   * - SR-2
     - A clear taken in traffic let the last pulse's update and the first
       pulse's load write the reference in the same cycles.
     - serious
     - A clear acts at a slot start and the first pulse's load starts at
       cycle 64 of its slot, after the previous realignment (specification
       3.3).
     - ``first_pulse`` (case ``clear_traffic``).
   * - SR-3
     - One set of accumulation settings for all channels let a change
       between channels' periods scale one channel's last CPI differently.
     - serious
     - CPI count and shifts are captured per channel at the first column of
       its period and travel with the column (specification 4.5).
     - ``settings``.
   * - SR-4
     - The port delays had no stated clock reference, and the top's
       insertion delay would defeat the east output budget.
     - serious
     - Port delays are counted from the mean clock arrival at the port
       registers, and the integration notes give the latency that the
       neighbouring blocks must match.
     - Sign-off timing of the port budgets (run R10), with the latency
       figures of the integration notes, section 1.
   * - SR-5
     - The AXI slave learned of ``core_rst_n`` one ``cfg_clk`` edge late
       through a single register, so it accepted a transfer while the core
       was in reset.
     - serious
     - ``core_rst_n`` reaches the AXI slave through two ``cfg_clk`` stages,
       and the core's own reset is asserted synchronously twelve
       ``core_clk`` edges after the port, so the ready outputs fall first
       (at most eight edges, a metastable first stage included).
     - ``reset_core``.

3. Implementation findings
==========================

The whole sign-off runs (R5 to R9), the hand-off of run R10, the
releases of runs R12 and R14 and the work on release 1.2 (runs R16 to R20)
showed sixteen more faults or gaps in the implementation. Each is listed
with the run that covers it.

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - The strip rule of DR-9 (a 37.8 um gap, an 80 um logic column and a
       40 um bank halo beside each bank) set the top's core width, so the
       top reached 52.9% utilization against 60% and a 9.02 mm2 die
       against the 8.8 mm2 goal (run R8).
     - serious
     - The strip is derived from the data flow (specification 9.3): the
       banks need no west halo for pin access, the partitions' east pins
       face the column registers across a 15.12 um gap, and the channels
       carry only the south pins. The width follows from the utilization
       target again.
     - Run R9: 61.0% routed, die 8.779 mm2.
   * - RF-2
     - Global routing of the top left 27 tracks over capacity (run R7),
       which the earlier records put beside the clock trunks. At the start
       of run R9 the overflow lay in the west die margin, where the sample
       wires ran to buffers in the channels and back.
     - minor
     - Rows in a sample band west of the partitions, TopMetal1 stripe
       pairs placed off the logic column, the top bank facing north, an
       east margin onto which the bank corridors open, no vertical reserve
       at the top, and top wires kept out of the partitions.
     - Run R9: one track over capacity on one gcell edge, no router
       marker. In run R13 the last stripe pair moved from the banks' west
       halo, beside which that edge lay, to the middle of the banks. That
       edge is clear, but release 1.1 (run R14) keeps two tracks over
       capacity where a partition channel meets the gap, with no router
       marker. A 15.12 um channel cleared them and took the top's
       utilization below 60%. Run R16 traced them to ``u_channel1``'s
       scan-input wires, whose diodes stood north of the mouth so that
       each wire crossed it twice, and to top logic in the gap that
       pushed other nets round through the channel. A soft placement
       blockage over the gap within 50 um of each mouth and diodes level
       with the channel cleared that mouth. With the spares' taller
       partitions the lower mouth then overflowed by 2 tracks, from the
       partitions' south-edge scan and reset pins, whose wires ran along
       every channel. Those pins now stand in the east edge's corridor,
       and the top's global route ends with no overflow (run R18).
   * - RF-3
     - The top's DRC never finished: the extra rules were killed for want
       of memory beside other runs (runs R6 and R8).
     - serious
     - The top's sign-off runs alone with at most four jobs, since one part
       of the extra rules held 15.6 GB.
     - Run R9, section 5.
   * - RF-4
     - Setup slack read 0.000 ns at both levels because latches borrow, so
       the margin of flip-flop and SRAM paths was not shown.
     - minor
     - ``make measure`` gives, per level and mode, the worst setup slack on
       flip-flop, partition-pin and SRAM endpoints and the largest borrow
       against each latch's open phase.
     - Run R9, section 5.
   * - RF-5
     - Static IR drop was taken with ideal feeds at every supply pin.
     - minor
     - The top is fed at the ends of its TopMetal2 straps on the die edges
       and each partition only at the top's vias onto its pins, with the
       SRAMs' access power added from the workload. The top's drop at each
       partition plus the partition's own is held within 3% per rail.
     - Run R9, section 5.
   * - RF-6
     - The wire from a top register to the ``scan_out[29]`` port buffer ran
       1.9 mm, and its slew reached 3.4 ns at the buffer (run R9, top
       FAIL on one slew item).
     - serious
     - After global routing, every wire of over 1000 um from a top cell
       into an output port buffer gets a repeater at its middle
       (specification 10.2).
     - Run R10: SIGNOFF PASS at the top, slew items included.
   * - RF-7
     - Flat timing of the output ports in mode ``shift`` missed hold by
       3 ps at the fast corner (run R9), because the flat budgets count
       from the mean arrival over the partitions' registers as well as the
       top's.
     - minor
     - The outputs' hold in shift mode is repaired with 0.3 ns more margin
       (specification 10.2).
     - Run R10: flat hold +0.071 ns (``make measure``, shift, fast).
   * - RF-8
     - The routed top of run R10 keeps one ``core_clk`` leaf buffer
       (``clkbuf_leaf_1__0939_``, ``sg13g2_buf_16``) that drives no load,
       found while the hand-off netlist was read back. Its sinks were
       moved to the scheduled taps after the tree builder had placed it.
     - minor
     - The clock stage removes every buffer or inverter whose output
       reaches no pin once the sinks are on their taps, at both levels,
       and the routed check fails on any left. On run R12's routed top
       the check reports ``1 without a load, such as
       clkbuf_leaf_1__0939_``.
     - Runs R13 and R14: the routed check passes at both levels, and the
       clock stage of R14 removed the top's one such buffer. Release 1.0
       keeps it.
   * - RF-9
     - The README named release 1.0 by a tag, which does not reach the
       repository that others receive.
     - minor
     - Every release is named by its commit in the README and in
       ``runs/releases.csv`` (release, commit, flow commit, run and
       verdicts), with the way to rebuild it while the main line moves on.
     - Release 1.0: commit ``31d0983``, flow of ``0eeb06b``, run R12.
   * - RF-10
     - The supply feed tables that ``make power-feeds`` writes into both
       sign-off configurations named a local build folder by its absolute
       path.
     - minor
     - The header names the layout relative to the project, and the
       script stops on a layout outside it.
     - Regenerated from run R12's top layout: tables unchanged but for the
       header. Run R14's tables name ``build/pca_top/final.def``.

   * - RF-11
     - The delay of the top's ``smp_clk`` trunk from the block's pin to
       each partition pin, from which the sample budgets count, was not
       published, so a chip team could not balance the capture block's
       clock.
     - minor
     - ``make measure`` times the trunk delay T, the insertion delay to
       the ``smp_clk`` registers and the sample window against the
       block's pin at the slow, typical and fast corners, and fails when
       it cannot. The integration notes and the top's Liberty view carry
       the window.
     - Run R18, integration notes section 2.
   * - RF-12
     - The tolerance to a phase error between ``cfg_clk`` and
       ``core_clk`` at the block's pins was neither analysed nor designed
       in.
     - minor
     - The top's constraints add 0.15 ns of inter-clock uncertainty in
       both directions. An inter-clock value replaces each clock's own,
       so it is written as their sum (0.40 ns setup, 0.20 ns hold).
       ``make measure`` gives the tolerated phase error in each direction
       per corner. The hold cells that the top's repair after the tree
       then placed on routing estimates took 2.26% of its cell area, so
       the top repairs hold only after global routing.
     - Run R18, integration notes section 2.
   * - RF-13
     - The survivors table of the testbench listed two mutants of release
       1.0's interpolator, whose H2 term and tap shift release 1.1 no
       longer has.
     - minor
     - The table lists only survivors of the current RTL's mutant runs,
       each with its reason.
     - Run R18, mutant runs at both levels.
   * - RF-14
     - Run record R13 listed the sample budgets from the partition pins as
       reverted (table 2.2), while its section 3 kept them with another
       reference pin.
     - minor
     - The record says that the form naming the module pin was reverted,
       because flat timing cannot time a module pin, and that the kept
       form reads the leaf cell that drives the pin.
     - Run record R13, section 2.2.
   * - RF-15
     - The deliverable's ECO scripts were missing, and the block had no
       spare cells for a metal-only change.
     - serious
     - Spare groups on a 200 um grid at both levels (specification 10.5),
       and ``make eco-rehearsal`` with its own sign-off configurations
       (specification 10.6).
     - Runs R18 and R20.
   * - RF-16
     - With the partition's scan pins moved to its east edge (RF-2), the
       top missed setup by 0.061 ns on ``u_channel0``'s ``scan_out[2]``
       in run R17: repair left the 2.6 mm wire to the south port on one
       buffer, with a slew of 3.9 ns at the port. The partition passed
       its whole sign-off in that run.
     - serious
     - After global routing every output port whose driver stands over
       1000 um away gets a repeater at the middle of the wire, as the
       wires into port buffers already did (RF-6).
     - Run R18: top slack at every corner.
   * - RF-17
     - The project's routed check, which fails on any buffer or inverter
       that drives no pin (RF-8), failed at both levels on the 144 unused
       spare buffers and inverters that the spare plan places, so CI
       failed on the release 1.2 candidate.
     - minor
     - The check counts cells named ``spare_*`` apart and still fails on
       any other idle buffer; ``make probe-routed-check`` disconnects a
       non-spare buffer of the routed partition and requires the check
       to fail and name it.
     - Run R19: routed checks in CI; the probe.
   * - RF-18
     - The router leaves three Metal3 spacing markers at the top, one at
       each of three partitions' ``scan_in[0]`` pins on the east edge
       (RF-2): the top's wire into the pin stands 0.03 um from the
       partition's own wire out of the same pin, which the partition's
       abstract gives as an obstruction without its net.
     - minor
     - Release 1.2 kept the markers in ``signoff/pending``, since
       sign-off DRC reads the merged GDS, where both shapes are the pin's
       net. Release 1.3 moves the wire that leaves each pin into the
       pin's port and cuts the obstruction back to the layer's spacing
       from it (``flow/abstract_pins.py``). ``check_abstract.py`` holds
       every pin of the abstract to that spacing and fails on the raw
       abstract (``make probe-abstract-check``). The row is removed.
     - Run R19: the markers. Run R22: no router marker at the top.

4. Review of the release 1.2 plan
=================================

The plan for release 1.2 was read against the requirements and release
1.1 before any change, and five findings changed it. Each is listed with
the run that covers it.

.. list-table:: Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A run for each of the testbench's holes would break its limit of
       twelve runs and 40 s at both levels, and the 512-pulse case alone
       is about 164,000 core cycles.
     - serious
     - Channels out of step and the 512-pulse case are phases after what
       runs ``single`` and ``settings`` do. The testbench README argues
       from the schedule (specification sections 3.8 and 3.9) why two
       write-queue pushes for different buffers never come in
       consecutive cycles, and why a bank write without the sum's valid
       flag never acts.
     - Run R18: twelve runs at both levels, and the mutants on the stored
       CPI count and on bit 9 of the pulse count caught.
   * - PR-2
     - Spare scan flip-flops without a clock stop the stitching or fail
       the chain checks.
     - serious
     - Spare flip-flops are clocked from their domain's root net before
       the tree is built, with D tied low and reset high, and stitched
       into their domain's chains. A change reconnects only D, Q and
       reset.
     - Run R19: scan shift of every chain (6 and 30). Runs R18 and R19:
       structure and crossings at both levels.
   * - PR-3
     - A frozen rule of only spares changing connections rejects every
       functional ECO, and nothing would judge the top again.
     - serious
     - ``[frozen]`` holds the base layers, placement, clock tree, pins
       and outline, and equivalence against the patched RTL's synthesis
       judges the connections. The rehearsal is judged at the partition
       and then at the top with the project's measurements. A spare
       flip-flop on another leaf than its target's missed hold by up to
       0.077 ns in a first rehearsal, so the ECO stage chains spare
       buffers behind a new register until hold keeps 0.05 ns.
     - Run R20.
   * - PR-4
     - Spare cells do not lift a wider channel over the 60% floor, and
       counting them would be area added to reach a size.
     - minor
     - The overflow is removed at its cause without widening the channels
       (RF-2), and both utilization floors are judged without the spares.
     - Run R18: utilization with and without spares.
   * - PR-5
     - The sample window restated against the block's pin is later than a
       pin-referenced reading of the requirements, and the records said
       that the partition's own timing starts at its pin.
     - minor
     - The reference stays at each partition's pin, which is stricter for
       hold than sign-off's mean arrival. The integration notes give T
       per corner and the window against the block's pin, and the wording
       says that the partition's constraints count from its registers'
       mean arrival.
     - Run R18, integration notes section 2.

A full write-queue case (eight entries while a first pulse ends its CPI)
was listed here as a weakness of the testbench that no run drives. Section
5 (FR-4) shows that the RTL never reaches it.

5. Review of the release 1.3 plan
=================================

The plan for release 1.3 (metal fill and density, grid electromigration,
the abstract's pin wires and the last testbench case) was read against the
requirements, release 1.2, the kit's fill scripts and density rules, and
the sign-off command's notes. Five findings changed it.

.. list-table:: Findings on the release 1.3 plan
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The kit's filler scripts fill only inside a seal ring, which a
       block has not, so every density rule fails, and they know neither
       the block's keep-outs nor its cells.
     - serious
     - The router fills each level's database after routing with the
       project's own rules (``flow/fill_rules.json``), and removes the
       shapes that land in a keep-out region (SRAMs and their 10 um
       halos, pins, the spare groups' Metal1 and Metal2, partitions at
       the top). Activ fill goes into the GDS outside every cell's
       outline. Decap cells fill the row gaps ahead of detailed routing,
       since the rows' Activ density stayed under 35% otherwise.
     - Runs R21 and R22: fill stage times, density at the top.
   * - FR-2
     - TopMetal2 over the partitions belongs to neither level, and the
       straps cross each copy at a different offset, so its minimum
       density fails at both.
     - serious
     - The top fills TopMetal2 over the whole die between its straps,
       and the partitions fill Metal1 to TopMetal1. Density is judged on
       the top's merged GDS. The partition's configuration leaves the
       density rules out, with the reason written, and its own layers'
       figures are recorded.
     - Run R22: density at the top in sign-off; the partition's figures.
   * - FR-3
     - Fill in the GDS alone is invisible to extraction, views and the
       project's measurements, and the worst setup slack reads 0 because
       latches borrow.
     - serious
     - Fill stands in each database before extraction. The router's
       extraction counts it (the partition's net capacitance +9.4% in
       run R22), and sign-off's does not (equal SPEF with and without
       fill). The
       partition's views and ``make measure`` therefore count the fill,
       and ``make measure-nofill`` gives the same figures without it.
     - Run R22: flat hold, offsets, insertion and flip-flop setup
       margins with and without fill. Run R23: the ECO clears and
       refills only around the rerouted nets, and sets the other fill
       aside while the router works.
   * - FR-4
     - The last testbench case does not fit in the twelve runs' 40 s.
     - minor
     - The case does not occur with the RTL's timing: one column read
       meets at most six of the eight gate writes, so the queue peaks at
       six entries and the write-queue mutant cannot change a result.
       ``make probe-write-queue`` sweeps the column read across the last
       pulses of a CPI held back by almost a whole CPI and requires the
       queue to stay below eight and every result to match the model. It
       fails on an RTL copy whose queue head leaves later. No extra bench
       was added, because none could catch the mutant.
     - The probe and its failing copy; testbench README, section 3.3.
   * - FR-5
     - Cutting the hold repair's margins to recover hold cells brings
       back a known flat-hold miss.
     - minor
     - With fill and the wider pin ports the top's repair after global
       routing reached 2.01%. Its margin went from 0.08 to 0.07 ns
       (1.997%), and flat hold with fill counted is +0.014 ns, above
       release 1.2's +0.011 ns. No hold cell was recovered, so about one
       hold buffer of room is left, which the integration notes state.
     - Run R22: hold share and flat hold. Open: the recovery.


6. Review of the release 1.4 plan
=================================

The plan for release 1.4 (frozen pins, hold room that does not rest on
fill, and the top's supply hot spot) was read against the requirements
and release 1.3 (run R22). Three findings changed it, and two statements
of the plan were corrected: only the sample pins stand opposite partition
pins, and sign-off's worst top hold path and the flat worst hold path are
different paths under different extractions.

.. list-table:: Findings on the release 1.4 plan
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HF-1
     - A pin check against the LEF fails on the first build, because the
       abstract's port also holds the routed wire that leaves the pin, and
       a check on the top's hand-off LEF cannot run in CI.
     - serious
     - The pin plan (``flow/LEVEL/pins.csv``, generated from run R22 by
       ``flow/pin_plan.py``) holds only each pin's shape at the outline,
       and the flow places every pin from it. ``flow/check_pins.py``
       compares the routed DEFs' pin boxes with it, and in an abstract
       only the port rectangle that meets the outline on the pin's layer,
       the other port shapes having to touch it and stay inside the
       outline. CI checks both DEFs and the partition's abstract, and
       ``make handoff`` the hand-off LEFs.
     - CI step ``pins``, ``make probe-pins-check`` (one pin moved one
       track), run R29 and its hand-off, and the ECO rehearsal R28: no
       pin moved.
   * - HF-2
     - Flat timing and the partition's views read nominal parasitics at
       every corner, and nothing gates the +0.011 ns hold floor.
     - serious
     - Each corner is extracted as sign-off's is (the platform's rules,
       capacitance times 0.88 fast, 1.00 typical, 1.12 slow), with and
       without fill, for flat timing, the setup margins, the interface
       figures and the partition's views. Flat hold at the fast corner is
       gated at +0.011 ns in both modes in ``make measure`` and ``make
       measure-nofill``. Release 1.3 re-measured so misses the gate
       (-0.002 ns with fill, -0.017 ns without, run R24).
     - ``make probe-flat-hold-gate``; run R29's measurements with and
       without fill (+0.065 and +0.057 ns or more). The top's sign-off
       reads views extracted without fill, as sign-off extracts, after
       the slow view with fill failed its minimum period (run R27).
       Open: setup at the slow corner's RC with fill (-0.095 and
       -0.042 ns).
   * - HF-3
     - The top's worst drop lies in the channel gaps, where the grid may
       not go without taking the tracks that overflowed at the mouths.
     - minor
     - TopMetal1 stubs from the nearest TopMetal2 straps feed the mouth
       rows from 50 um east of the partition edge
       (``flow/pca_top/mouth_feeds.tcl``). ``make check-mouth-vias``
       holds every supply via out of the gap within 50 um of a mouth, and
       global routing keeps zero overflow. The drop map names the cause
       (integration notes, section 4.4).
     - ``make probe-mouth-vias``; run R29's IR figure (0.271% VDD,
       0.266% VSS) and global route (no overflow).

7. Review of the release 1.5 plan
=================================

The plan for release 1.5 (three window buffers, the estimate of sections
3.4 to 3.6, and resets asserted on clock edges) was read by a reviewer who
had only the requirements and the specification, with models of the
arithmetic and of the buffer schedule. The three-buffer bound held at
``LANES`` 2 to 8, and the estimate gave lag 8, fraction 0 and zero phase on
every window tried equal to its reference's source. The findings are
listed below.

.. list-table:: Findings on the release 1.5 plan
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - A pulse of flat envelope over samples 8 to 39, delayed by 1 to 8
       samples, gives equal correlation at lags 8 to 8 + s, because the
       correlation sees only the reference's span, and is estimated at
       half a sample.
     - serious
     - None in this release. The span rule is the largest set of
       products for which a window equal to the reference's source gives
       conjugate lags 8 - d and 8 + d, which the fixed reference needs for
       any window content, so no rule of this form can also see the
       delayed energy. The limit is stated in specification 3.4.
     - Open. Shown by the review's model of sections 3.4 and 3.5; no
       test of the project covers it.
   * - RF-2
     - After ``core_rst_n`` rises, the AXI ready outputs could rise before
       the 12-stage core reset ends.
     - minor
     - Not a fault of the design: the AXI slave raises its ready outputs
       only once it has seen the released 12-stage core reset in
       ``cfg_clk``. The specification did not say so and now does
       (section 5).
     - ``reset_core``, phase ``block_reset`` of ``axi``: no request taken
       until the 6th ``cfg_clk`` edge after release.
   * - RF-3
     - After ``smp_rst_n`` rises, the capture register runs while the FIFO
       write side is still in reset, so a ``start`` in those cycles is lost
       with its window, while the plan said that capture restarts at the
       first ``start``.
     - minor
     - The plan states the 16-cycle rule of the interface: a window that
       starts 16 or more ``smp_clk`` cycles after release is accepted, and
       an earlier one may be accepted or ignored with the rest of its
       window (section 5).
     - ``reset_smp``: the cut windows are sent again from the first live
       cycle.
   * - RF-4
     - The plan gave no minimum reset width, while its synchronizers act
       only on clock edges, and nothing is reset at power-up before the
       clocks run.
     - minor
     - The plan states the interface's 16 cycles with ``core_clk`` and
       ``cfg_clk`` running, and that nothing is reset before the clocks
       run (section 5).
     - Every run starts with its resets held low for 20 ``core_clk``
       cycles.
   * - RF-5
     - ``cfg_rst_n`` asserted with a write response waiting left BVALID
       high for two ``cfg_clk`` edges, where the AXI specification
       requires the valid outputs low during reset.
     - serious
     - A second synchronizer of ``cfg_rst_n`` clears the AXI ready and
       valid outputs at once and releases them at the register file's
       edge. The register file and handshake registers keep the
       synchronous reset (section 5).
     - The reset monitor: the AXI slave idle while ``cfg_rst_n`` is low,
       in every run.
   * - RF-6
     - Three sentences overstated the design: a window cut short by the
       next ``start`` is neither accepted nor counted, the FIFO write side
       is written while its pointer is cleared (the entry is never read),
       and the core registers can leave reset one cycle apart when the
       port changes within a setup time of an edge.
     - minor
     - Specification 3.1 and 5 say so.
     - None needed.
