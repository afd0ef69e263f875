.. ===========================================================================
.. design_review.rst    Romblon-PSF review findings and their cover
.. ===========================================================================

=====================================
Romblon-PSF Design Review
=====================================

1 Plan Review
=============

The plan of Romblon-PSF was reviewed against the requirements before design
work began, by readers who had no part in it. Each of them worked concrete
cases through the plan, in ordinary operation, at the limits and mode
changes, and in the budgets. Every fix below is in the block specification
(Romblon-PSF Frame Builder Slice), whose sections are cited. Bench runs are
named by their ``+test`` argument. The findings are listed below with their
failing case, severity, fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - With the egress register stalling in place, ``mb_valid`` stayed high
       while no credit was held. Having no ready signal, the matcher took
       the same word six times over five cycles without a credit.
     - serious
     - The egress register is loaded from P4 only in a cycle that spends a
       credit, and its valid bit is clocked every cycle.
     - ``+test=starve``
     - passes (c9c5fcd)
   * - O2
     - With the SRAM read in the stall chain, the buffer was read once per
       egress word, 100 times per HI superframe (k = 2,048, M = 25) for
       about 82 words used. The first word of a superframe, with 80 client
       bits, overwrote a prefetched word that was still unused.
     - serious
     - The gearbox issues the SRAM reads and keeps two entries ahead of the
       window.
     - ``+test=workload_hi``, ``+test=blocks`` (k = 512 and k = 2,048 bit
       for bit against the reference model)
     - passes (c9c5fcd)
   * - O3
     - Tags 5, 7, 6 after 4 give two tag errors 1.11 ns apart. A toggle
       synchronizer flipped twice within one ``pclk`` period, and the APB
       side counted none.
     - minor
     - Events are counted in their own domain, and the count is copied to
       ``pclk`` by request and acknowledge.
     - ``+test=tags`` (reads a count of 2)
     - passes (c9c5fcd)
   * - O4
     - A stall decided in one cycle from the credit counter at the east edge
       reaches the SRAM read enable in the north-west over about 270 um.
     - risk, not shown failing
     - The five stage advance enables are computed a cycle ahead in
       ``egress`` from registered state (stage valids, the registered
       ``mb_credit``, the credit count and the window status) and held in
       one 5-bit register. No path runs from ``mb_credit`` or the counter
       to a clock gate or the SRAM in the same cycle. Each enable bit
       drives its stage's clock gates, and ``advance[1]`` also reaches the
       SRAM read enable through the window control. The register is not
       duplicated for each region, because one whole cycle from it to the
       farthest clock gate and SRAM is enough.
     - setup at SS in FUNC_HI on the routed database (r05)
     - met, worst setup slack through the register +218.5 ps
       (``advance[1]`` to a gearbox clock gate), +284.9 ps to the SRAM
       read enable (estimate, typical SRAM view), +375.3 ps into the
       register (r05)
   * - E1
     - With the write pointer at 85 and the read pointer at 80,
       ``rst_otn_n`` alone cleared the write pointer. Seven Gray bits
       changed at once, and even a clean 0 read as a fill of 176 words, so
       the core replayed the buffer. ``rst_core_n`` alone resent 80 columns.
     - serious
     - The buffer is reset as one group. Both resets reach both domains,
       both pointers are cleared, and reads and writes wait until both sides
       are out of reset (section 7).
     - ``+test=reset_otn``, ``+test=reset_core``
     - passes (c9c5fcd)
   * - E2
     - The select synchronizers and enable flops of the core clock
       multiplexer had neither a scan clock nor a reset. After a shift both
       enables could be 1, and the core clock became ``clk_a`` OR
       ``clk_b``.
     - serious
     - The flops get scan clock multiplexers on their own branches and reset
       synchronizers in ``clk_a`` and ``clk_b`` (section 9.3).
     - scan shift simulation, rate-switch simulation from reset, sign-off
       run (SHIFT)
     - scan shift simulation passes on the routed database, and SHIFT timing passes in sign-off (r05)
   * - E3
     - Loading the new profile at the request changed k inside the
       superframe in progress. A switch from HI (k = 1,024, M = 8) to LO
       (k = 264, M = 64) in block 3 gave 3 HI and 61 LO blocks, 19,176 bits,
       which is not a whole number of words.
     - serious
     - The request loads a pending profile, which becomes active at the
       superframe boundary, and switch-done is returned to ``pclk``
       (section 6.1).
     - ``+test=switch`` (length of every superframe checked)
     - passes (c9c5fcd)
   * - E4
     - With CREDIT_MAX at 12 and 10 words at the matcher, a core reset
       mixed credits dropped in reset with credits counted after it, and the
       count reached 17. The matcher overflowed, and the next drain did not
       end.
     - serious
     - The count saturates at CREDIT_MAX and sets CREDIT_OVF, ``mb_credit``
       is ignored in core reset, and the matcher resets its credit state
       with ``rst_core_n`` (section 5.3).
     - ``+test=reset_core`` (followed by a full switch), ``+test=errors``
       (stray credit)
     - passes (c9c5fcd)
   * - E5
     - In SHIFT the core flops, with the core multiplexer ahead of their
       scan multiplexer, clocked about 114 ps before the ``clk_otn`` and
       ``pclk`` flops at SS, against 80 ps. The skew script looked within
       each tree only.
     - serious
     - Every root has the same gate and OR cells ahead of its tree, and
       skew is measured per mode over all sinks of the mode's clocks
       (section 11.1).
     - insertion delay and skew measurement in SHIFT, CTS run and sign-off
       run
     - passes: 77.3 ps at SS in SHIFT, the worst mode (r05)
   * - B1
     - The 54 um neck has 1,125 M4 and 843 M6 tracks, about 1,390 usable
       after straps and adjustment. Shifters placed across the corner put
       1,540 to 1,580 nets through it.
     - serious
     - Only the merged P4 word and its controls (about 580 nets) cross the
       neck, and R0 to P4 stay in the west half (section 10.3).
     - trial placement run record (congestion, region density), floorplan
       check (P2 to P4 placement)
     - fixed: routed with no global-route overflow and no detailed-route violation (r05)
   * - B2
     - A clock gate, an OR2 and an AO22 scan multiplexer took 185 ps at SS
       ahead of the core tree. With a tree of 260 to 300 ps, the insertion
       delay was 445 to 485 ps against 350 ps and 35 ps of tolerance.
     - serious
     - One gate and one OR per root, roots at the inner corner, a budget for
       each cell with SLVT clock cells, and SRAM hold met by delay cells
       (section 11).
     - insertion delay and skew measurement, CTS run
     - one miss: the 9 clk_a sinks of the select branch arrive at 388.5 ps in FUNC_LO; every other clock has a mean of 332 to 349 ps at SS (r05)
   * - B3
     - Straps that end at M6 under M7 signal routing cannot be reached from
       the DSP's M8, and a stock M6 grid fed at a 50 um pitch has shown a
       drop of 7%.
     - serious
     - M7 straps carry the supply pins and take their tracks from the M7
       budget. Sign-off is fed at the M8 crossings on a 25 um pitch
       (section 10.6).
     - sign-off run (static IR drop)
     - passes: 1.72% on VDD and 1.95% on VSS (r05)
   * - B4
     - The egress pins, 578 then and 580 with the rate handshake, do not fit
       the 562 slots that M4 gives on the 54 um east edge at the default
       spacing.
     - minor
     - A pin budget for each edge, with the east pins on M4 and M6
       alternately (section 12.7).
     - trial placement run record (pin placement), floorplan check (pin
       sides and layers)
     - floorplan check passes (r02)
   * - B5
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the
       crossing constraints would not load.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path
       -hold`` (section 9.5).
     - sign-off run, early, in CI (SDC and constrained checks)
     - early check passes (3f9da79)

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - After a switch the core clock had moved, but the matcher had no way
       to learn it and went on sampling the egress port on the old clock.
     - serious
     - The block drives ``mb_rate_sel`` and synchronizes the matcher's
       ``mb_rate_ack``. No word is sent until the acknowledge arrives
       (section 6.2).
     - ``+test=switch``
     - passes (c9c5fcd)
   * - S2
     - The core stays in reset for its first 3 edges after ``rst_core_n``
       is released. Credits that the matcher granted at once were lost, the
       count stayed below CREDIT_MAX, and the next drain waited for credits
       that did not come.
     - serious
     - The matcher's first credit comes no earlier than the 8th core edge
       after the release, and the block counts credits from the 4th
       (section 5.3).
     - ``+test=reset_core`` with the matcher's first credit at the 8th edge
     - passes (c9c5fcd)
   * - S3
     - With profiles at the share, the columns that pile up during a switch
       or a stop were not read back, and a framer 100 ppm fast filled the
       buffer in about 1.6 ms.
     - serious
     - The profiles carry 200 ppm over the share, an empty buffer stalls
       the core, switches are at least 1 ms apart, and throughput is
       measured with ingress at the profile's capacity (sections 2.5, 6.4,
       12.2 and 12.3).
     - ``+test=workload_hi``, ``+test=switch``. A long-term clock offset
       cannot be simulated and rests on the margin derivation.
     - passes (c9c5fcd)
   * - S4
     - The framer's part in a switch was not defined. A framer already at
       the OTUC4 rate while the core finishes the longest LO superframe
       (k = 2,048, M = 512) adds about 540 columns, far above the 128-word
       buffer.
     - serious
     - The framer lowers its rate before a switch to FUNC_LO and raises it
       only after SWITCH_DONE of a switch to FUNC_HI (section 6.3).
     - ``+test=longest``
     - passes (c9c5fcd)
   * - S5
     - Sign-off times FUNC_HI, FUNC_LO and SHIFT, and SHIFT holds
       ``scan_en`` at 1. No signed-off mode times a capture on
       ``scan_clk``, where the crossings without a hold check become paths
       on one clock.
     - serious
     - CAPTURE is a sign-off mode with ``scan_clk`` on every root and
       ``scan_en`` at 0. The flow's constraints time ``scan_clk`` on every
       root with ``scan_en`` free, so capture paths are repaired with the
       others. A load, capture and unload simulation runs on the routed
       netlist (section 13).
     - sign-off run (CAPTURE), scan capture simulation
     - fixed: CAPTURE setup +6,868 ps and hold +5.4 ps at FF, 6,481 of
       6,481 captured bits as expected (r07)
   * - S6
     - A switch requested with RUN at 0 skipped the credit wait. Written at
       the end of a core reset, it moved the clock while the matcher was
       still granting its first credits, a credit was lost, and the next
       switch with RUN at 1 waited for ever.
     - serious
     - Every switch waits for all credits, with RUN at 0 too (section 6.1).
     - ``+test=reset_core``
     - fixed and passes (c9c5fcd)
   * - S7
     - Setting ``BOUNDARIES`` to 1 after trial synthesis raised the smallest
       block to 512 bits. The LO example profile of k = 264 and the review's
       LO case of E3 were then refused by the programming checks, and the
       block would not have run FUNC_LO with its reset values.
     - serious
     - The LO reset profile is k = 520, M = 64, PAD_BASE = 108, PAD_REM = 18,
       226 ppm over the OTUC3 share (sections 2.5 and 12.2). The E3 case is
       tested with that profile.
     - ``+test=workload_lo``, ``+test=switch``, rate-switch simulation
     - passes (c9c5fcd)

2 Floorplan Change Review
=========================

The SRAM array was changed from two rows of mirrored pairs to three columns
of macros in MY (specification section 10.5, run r04), because the rows
ordered the window along x and the rotators along y. The change was reviewed
like the plan, by a reader who had no part in it and got only the
requirements, the plan and the change. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The neck has about 1,373 usable M4 and M6 tracks, and 2,324 nets
       were measured across it, against the plan's 680.
     - serious
     - A fence holding the west cells west of the neck was tried (r04, v6).
       It raised the crossings to 3,436 and the overflow to 164,100, so the
       floorplan keeps no fence.
     - route estimate (r04), routing runs
     - closed: the block routed with no overflow (r05)
   * - F2
     - The global router put wires in the notch next to the neck, which
       belongs to the FEC encoder, so the overflow figure was optimistic.
     - serious
     - Every routing layer up to M7 is obstructed over the notch in the
       floorplan stage.
     - floorplan check (notch), routing runs
     - fixed: no overflow with the notch obstructed (r05)
   * - F3
     - The top macros reach y = 108 um, 0.27 um above the core's north
       edge.
     - serious
     - None. The macros lie inside the die, and the core margin exists only
       so that the rails' vias are not on the die edge. The placement gates
       and the early sign-off pass with them.
     - placement gates (macro legality), sign-off
     - accepted
   * - F4
     - The farthest clock sinks (the north-west SRAMs and ingress flops) are
       185 to 206 um from roots at the inner corner, not 110 um. At about
       0.8 ps/um of buffered wire, the 90 ps trunk covers about 112 um.
     - serious
     - The trees are built and measured against 350 +/- 35 ps. If they miss,
       the clk_otn root moves under the ingress strip (section 11).
     - insertion delay and skew measurement, CTS run
     - closed: the means are 332 to 349 ps at SS (r05)
   * - F5
     - The 2.16 um rows in the channels are enclosed by halos, and one M5
       strap offset cannot feed both channels.
     - minor
     - None yet. The placement gate finds every supply shape connected.
     - placement gates (supplies), sign-off power grid
     - closed: sign-off grid check passes (r05)
   * - F6
     - The 512 tied write-mask pins would draw one tie net across the
       columns on M6.
     - minor
     - None needed. The repair stage places one tie cell beside each
       write-mask pin, in the channel rows.
     - placement (512 ties beside the macros)
     - closed

3 Power Grid Change Review
==========================

The M7 strap pitch was halved from 16.2 to 8.1 um, and edge pins on a strap
layer are moved clear of the straps after the grid is built (specification
section 10.6, run r05). The change was reviewed like the plan, by a reader
who had no part in it and got the requirements, the plan, the change and the
drop maps of the trial route. The reader rebuilt the grid at the new pitch
on a copy of the trial database and fed it at the M8 crossings with the
trial's instance powers. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The drop falls by about a third, not by half, because the rails and
       the M5 and M6 straps are unchanged. On the rebuilt grid VSS reached
       13.9 mV and VDD 12.1 mV, against 21.4 and 19.8 mV.
     - minor
     - None needed. Only the M7 part of the drop is halved, and the rest
       stays within the limit.
     - sign-off IR drop
     - closed
   * - P2
     - The assumed phase of the chip's M8 straps is not the worst. With both
       rails at y = 7.7 + 25k um, the north edge lies 25 um from its last
       crossing, and the rebuilt grid dropped 14.9 mV on VSS (2.13%).
     - risk, not shown failing
     - The integration notes give the worst phase with its drop.
     - IR drop on the rebuilt grid at the worst phase
     - closed
   * - P3
     - The chip and the block drops add. The integration notes gave the block
       the whole 3%, which leaves nothing for the chip grid down to M8.
     - serious
     - The integration notes split the 3% between the block and the chip
       grid above it (section 4.2 of the notes).
     - sign-off IR drop against the block's share
     - open until the chip agrees the split
   * - P4
     - The specification took 3% of 0.63 V (18.9 mV), and sign-off takes the
       typical corner, 3% of 0.7 V (21 mV). The trial VDD drop of 19.8 mV
       passed sign-off and broke the specification's figure.
     - minor
     - Section 12.8 now states the sign-off basis and the measured drop.
     - document
     - closed
   * - P5
     - Moving pins changes the south pin order: ``pwdata[10]`` moves 0.96 um
       east, past ``prdata[10]`` and ``paddr[11]``.
     - minor
     - None needed for the function. The hand-off LEF carries the placed
       pins.
     - LEF view
     - accepted
   * - P6
     - The pin move has no failure branch. After 199 tries it still places
       the pin, 100 tracks away. Nothing triggers it in this layout.
     - minor
     - The grid stage stops (FLW-0403) when a pin has no free place within
       100 tracks. On the fixed outline with the even pin spacing of r05 it
       stopped on ``mb_data[113]`` on M6, so the branch was seen to act on
       a real input. Pin slots (row P7) then left no pin to move.
     - floorplan stage
     - fixed, 0 pins moved (r07)

Rows P7 on record the flow changes made after run r05 against its misses and
costs. They change the scripts and settings of the floorplan, repair and
clock tree stages, not the architecture, so they were not put to a separate
review. Their hold buffer counts were taken on the r05 ECO database by
following each hold buffer through buffers and inverters to the first logic
input that it reaches.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P7
     - On the fixed outline the even pin spacing of r05 put east pins on
       M6 inside the strap bands, and the move after the grid found no
       place for ``mb_data[113]`` within 100 tracks (FLW-0403).
     - serious
     - Each pin takes the first track of its layer, at or after its even
       position, that is clear of the straps by 0.100 um and two tracks
       from the previous pin of that layer (section 10.4).
     - floorplan stage (pins moved after the grid), floorplan check (pin
       sides), sign-off routing and DRC
     - 0 pins moved (r07), routing r07
   * - P8
     - After the r05 ECO, the repair buffer net ``net8473``, driven from a
       buffer against the neck's west wall at (107.08, 80.73) um, left an
       M2 wire 13 nm from the notch obstruction, one spacing marker. A
       1.08 um keep-off of the ECO's new cells, tried together with a slew
       margin, stopped the router on lost pin access (DRT-1231).
     - serious
     - Placement blockages keep every cell 1.08 um from the core edge
       along both notch walls from the grid stage on, row by row clear of
       the taps, so placement, clock tree, repair and ECO legalize against
       them. They are taken out for fill only (section 10.1). With no cell
       there, the router used the 0.27 um core margin beside the notch as a
       channel and left four spacing markers against the obstruction (r06),
       so the notch obstruction now reaches to 50 nm from the core edge.
     - placement of the fixed outline, floorplan check (notch walls),
       sign-off routing and DRC
     - fixed, no cell within the keep-out and 0 router violations (r07)
   * - P9
     - r05 inserted 3,653 hold buffers, all ``BUFx2_ASAP7_75t_R`` (2,503
       at the clock tree, 809 at global route, 341 in the ECO). By the
       input they reach, 1,916 sit on the ingress register D inputs, 980
       on SRAM write data, 50 on SRAM write data and scan SI together,
       427 on scan SI and 280 on other logic. On the ingress ports the 0 ps
       minimum input delay of the specification meets 5% OCV on the whole
       clock latency, with no common-path credit across the port.
     - minor
     - The kit's ``HB*`` delay cells (RVT), barred from every other
       repair, are freed for hold repair only, so one delay cell can take
       the place of a chain of buffers.
     - clock tree, global route and ECO logs, sign-off hold and placement
     - 2,018 hold cells in r07 (ingress ports 870, SRAM inputs 423,
       scan SI 439, other 286), against 3,653 buffers in r05 counted the
       same way (1,918, 1,031, 433 and 271)
   * - P10
     - In FUNC_LO at SS the 9 ``clk_a`` sinks of the core clock
       multiplexer's select branch arrived at 388.5 ps against
       350 +/- 35 ps (r05). The clock tree balance could only add delay.
       Legalizing spread the branch's chain of 14 delay buffers over
       about 7 um, which put it at 388.8 ps already at the clock tree
       stage.
     - serious
     - The balance also removes delay buffers, a whole buffer step at a
       time, from a group that is at least one step over the 350 ps
       target, so it never undershoots.
     - insertion delay and skew measurement, sign-off clocks
     - 361.8 ps (r07)
   * - P11
     - Three pins stayed over the 320 ps slew limit at SS after the r05
       ECO (worst 350 ps). The P4 word's long nets across the neck were
       under 350 ps on the global route and reached up to 457 ps once
       routed, and the ECO's single repair round did not clear them all.
     - serious
     - The repair at global route keeps 25% slew and 10% capacitance
       margin. The ECO splits a wide net whose loads miss the slew limit on
       the routed parasitics into groups with a buffer each, and runs up to
       two repair rounds, each in a session of its own.
     - sign-off electrical
     - fixed, no slew miss (r06, r07 and r08)
   * - P12
     - With the M5 straps at a 0.3 um offset, the last pair stood at the
       east core edge (211.30 to 211.42 um). Its via stacks onto the rails
       left M4 pads 26 nm from the east M4 pins at 0.54, 1.08 and 3.23 um,
       against the deck's 40 nm end spacing (M4.S.2, six markers in r06
       and r07). The router does not check that rule.
     - serious
     - The M5 offset is 1.0 um, which puts the last pair 4.7 um from the
       east edge and 1.4 um from the notch wall. The pin slots follow the
       new strap positions on their own.
     - sign-off DRC
     - fixed, no marker beyond the stock classes (r08)
   * - P13
     - In the r08 ECO the router lost the access point of a scan enable
       pin (DRT-1231). Routing again in the same session, with that net's
       wires removed, left 169 shorts after 64 passes.
     - serious
     - The ECO round starts again in a new session from its starting
       database, with that net's wires removed along with the nets that the
       repair touched.
     - ECO stage log, sign-off routing
     - fixed, 0 router violations (r08)

4 Release 1.2 Plan Review
=========================

The release 1.2 plan (specification sections 11.5, 13, 15 and 16) and the
scripts that carry it out were reviewed like the plan, by a reader who had
no part in them, against the record of run r12. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The restitch takes the children of a tree buffer latest clock
       first, so a subtree is left at its earliest leaf and the next one
       is entered at its latest. Each step from one branch to the next,
       and from one clock gate group to the next (``u_gate_p0`` to
       ``u_gate_p5``, ``u_gate_low``, ``u_gate_high``,
       ``u_gate_prefetch``, ``g_coarse[0..1]``, ``g_fine[0..1]`` and the
       free core branch), therefore goes to a later clock. Section 13.3
       budgeted only the 16 chain heads and the steps within a branch, so
       the 50 cell target has no room for these steps. r12 has 55 hold
       cells on scan inputs.
     - serious
     - The hold cell check lists every scan hold cell with the shift step
       that it serves and the clock gate groups of its two ends. On r13 the
       55 cells serve 8 chain heads at ``scan_in``, 2 steps within one
       leaf, 41 steps between leaves of one group (scan_clk skew at FF up
       to 11.3 ps, 15 of them on the ungated ``clk_otn`` and ``pclk``
       roots) and 4 steps between groups (up to 28.4 ps). The group
       changes account for 4 cells, so the next implementation must order
       the leaves inside each group too, taking each next leaf at or below
       the clock of the last flop, and the target is set again from the
       step count.
     - hold cell check (step table)
     - met without the restitch change: 49 scan hold cells against 50 in
       r15, from the new placement
   * - R2
     - A hold cell between the last flop of a chain and its ``scan_out``
       port is counted as other, not as a scan input.
     - minor
     - The scan class also takes cells whose endpoint is a ``scan_out``
       port, with a bad case that adds one.
     - hold cell check and its bad cases
     - fixed, no such cell in r13
   * - R3
     - The leaf balance raises each leaf to a floor but sets no ceiling.
       It judges a leaf by its latest clock, which section 11.5 gives as
       the reason for the capture hold of the functional ports. Once the
       flow constraints carry those ports' capture budgets (r12), that
       reason is gone, and the earliest clock would take up to 7.3 ps off
       the late leaves.
     - minor
     - The next implementation judges a leaf by its earliest clock again
       and stops the balance where the latest arrival of a leaf would pass
       the floor by more than the skew target allows.
     - clock latency check
     - open: no ceiling is set. The skew misses of r15 (77.7 ps) and r16
       (76.8 ps) had late ends that the balance does not pull back: the
       north half of the ``u_gearbox.high_clk`` group (389.3 ps routed,
       359.3 ps at placement) and the SRAM read clocks (392.6 ps). Release
       1.4 gives the read clocks a driver of their own, which the group
       balance brings to the target, and meets the skew target without a
       ceiling (r19, 58.5 ps at SS)
   * - R4
     - The leaf balance works on the slow corner alone, but the worst skew
       is at FF (58.5 ps in FUNC_LO, against 49.7 ps at SS in every mode).
     - minor
     - The clock tree stage reports the arrival window at FF beside the
       one at SS.
     - clock latency check (both corners)
     - open, met by 13.5 ps (r12)
   * - R5
     - Section 16 gave 1,854 hold cells for release 1.1. That is the count
       of the 1.0 database (r08); the 1.1 database of r11 holds 1,867.
     - minor
     - Section 16 gives 1,867.
     - specification
     - fixed
   * - R6
     - Section 13.3 said that the removed chain connections take their SI
       buffers with them at the restitch. The buffers are removed at the
       start of global routing (FLW-0413), so the clock tree stage's hold
       repair still sees them.
     - minor
     - Section 13.3 says where the buffers are removed.
     - specification
     - fixed
   * - R7
     - The hold cell recovery after routing keeps 11 ps of hold, 1 ps
       above the 10 ps margin of the repair, and logs only its counts.
       A cell whose removal takes an endpoint from 12 to 11 ps is not
       seen in the log.
     - minor
     - The recovery logs each removed cell with the slack of its endpoint
       before and after.
     - ECO stage log, sign-off hold
     - open, hold +7.9 ps at sign-off (r12)
   * - R8
     - ``scan_en`` is held by case analysis in every sign-off mode, so its
       own paths are timed only in the flow constraints.
     - minor
     - Section 13.4 says so, and that the tester must settle ``scan_en``
       around the capture pulse within those flow budgets.
     - specification
     - fixed
   * - R9
     - The scan shift simulation delays roots only in one rank order, in
       which the receiving root always clocks later. A lockup latch fitted
       on the wrong side passes that order.
     - minor
     - A second run with the rank order reversed.
     - scan shift check
     - open

The reader also tried cases that hold: shift and capture across roots
through the lockup latches, the gated groups in capture, the spare flops,
which stay off the chains and the trees, shift steps from root to root,
which need no hold cell, and the insertion delay, which stays within
350 +/- 35 ps. The spare cells keep 6 um from the east edge and from the
notch, where section 15 gave 3 um. The group count of 44 is the same with
either, and section 15 now gives the figures of the script.

5 Release 1.3 Change Review
===========================

The change of release 1.3, the five RTL mends and their document changes,
was reviewed by a reader who had no part in them and saw only the
requirements, the specification and the interface sheet, with the findings
below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - ``test_mode`` falls with all three resets low, and they rise 1 ns
       later. CTRL and CREDIT_MAX still hold scan values in the core's last
       reset cycles, which can also fall on the irregular pulse of the
       clock multiplexer, so the core can leave reset with a limit of 31
       against a grant of 16, and the first switch waits at step 3 for
       ever.
     - serious
     - After power-up and after ``test_mode`` falls, all three resets stay
       low for 30 ns with every clock running, and ``rst_core_n`` rises no
       earlier than ``presetn`` (section 7, which derives 28.8 ns). The
       power-up case of a 5.12 ns ``rst_core_n`` pulse does not arise,
       because section 7 already requires 20 ns, so no longer pulse is
       needed.
     - bench apb run (CAPTURE entered and left with all resets low). The
       short release of the case: none, a rule for the chip.
     - rule written
   * - M2
     - In FUNC_HI the release of ``rst_core_n`` can reach the core's
       synchronizer 1.0 ns after the port, so the last load of the limit
       comes up to 3.0 ns after the release. A CREDIT_MAX write at 2.5 ns, allowed by the rule
       of two core cycles, can load a mix of old and new bits such as 0 or
       31. The rule of one core cycle before the release for RATE_SEL is
       shorter than the multiplexer move.
     - serious
     - No RATE_SEL or CREDIT_MAX write from 10 ns before to 10 ns after
       the release of ``rst_core_n`` (section 7, with sections 5.3 and 8).
       The crossing table of section 9.5 gives CREDIT_MAX as loaded in
       every core reset cycle.
     - none: a rule for software
     - rule written
   * - M3
     - In FUNC_LO a stop of 300 ns to rewrite ALIGN leaves 132 words
       waiting. RUN starts the core at once, and a LO to HI switch more
       than 1 ms after the last one adds about 64 columns, which are
       dropped.
     - serious
     - After a RUN rise that finds more than BUF_START words waiting,
       software waits 1.25 ms before it requests a switch (section 6.4).
       The figures hold: 100 ppm recovers 77 columns in FUNC_LO and 103 in
       FUNC_HI in that time, which leaves 55 and 29 words (section 12.3).
     - none: a rule for software, and 1 ms cannot be simulated (row S3)
     - rule written
   * - M4
     - A switch to FUNC_LO from a HI start at BUF_START 44 reaches 128
       words. With a profile that leaves 100 ppm, 61.7 columns are
       recovered in 1 ms, and the switch back adds 64 to 65, so the level
       reaches 130 to 131 words. Section 12.3 said that this switch needs
       10 words fewer than the worst case.
     - serious
     - BUF_START is at most 38 (sections 6.4 and 12.3, interface sheet
       section 7.2, integration notes section 5), not the 40 of the
       reviewer's figures, because the stop of section 12.3 now takes the
       1.0 ns bounds of its three crossings (122.3 and 107.2 ns) and the
       start level the 0.8 ns pointer bound. The second switch needs 4.5
       words more than the first.
     - bench switch run (slowest matcher from a start at the reset
       BUF_START, at most 110 columns held). Two switches 1 ms apart:
       none, the interval cannot be simulated.
     - rule written
   * - M5
     - With CREDIT_MAX 31, the interface sheet allowed a matcher that
       returns each credit 28 cycles after its word, since 31 covers 3 and
       28.
       The stop of a switch to FUNC_LO grows by 15 ns to 82.8 columns, and
       BUF_START 44 drops about 9.
     - serious
     - The matcher returns each credit within 13 core cycles of sampling
       the word, and a slower return lengthens the stop and its backlog by
       the extra cycles (section 6.2, interface sheet section 6.2).
     - bench switch run (credits back 12 to 13 cycles after their words)
     - rule written
   * - M6
     - With RUN at 1, a write of CREDIT_MAX 0 is accepted, because only a
       CTRL write is checked. A later ``rst_core_n`` alone loads a limit
       of 0 and restarts the core, and a ``presetn`` alone then shows 16
       while the limit in use is 0.
     - serious
     - Software writes 1 to 31 before a core reset (section 5.3). Working
       the case through the RTL showed that a credit dropped at a limit of
       0 still released a waiting word and wrapped the count to 31, after
       which up to 31 words followed without credits. The credit counter
       now spends only a counted credit, so a core with a limit of 0 sends
       nothing and sets CREDIT_OVF for every credit (section 5.3). The
       register still accepts 0, and a stop or switch of such a core does
       not complete until the next core reset.
     - bench reset_core run (limit 0 after a core reset), and its fault
       case ``credit_limit_zero_fault.patch``
     - RTL mended, rule written
   * - M7
     - Software requests FUNC_LO, and ``presetn`` sets RATE_SEL back to 0
       at step 6, with ``mb_rate_sel`` already 1. The plan did not say
       whether the core completes or abandons the switch, and a record of
       FUNC_LO would then set SWITCH_DONE.
     - minor
     - None in the RTL. ``core_control`` leaves a switch that it has taken
       only at its end or by ``rst_core_n``, so the core completes it, sees
       RATE_SEL 0 and switches back to FUNC_HI with RUN at 0. Section 7
       says so, and SWITCH_DONE is set as after a ``presetn`` in FUNC_LO.
     - none: not simulated. The bench reset_apb run covers ``presetn`` in
       FUNC_LO and in FUNC_HI.
     - no fault, behaviour stated
   * - M8
     - A: an UNDERFLOW pending in the core when ``presetn`` falls would set
       the event after the release. B: a LO to HI switch that ends 5 ns
       before ``presetn`` still reads ACTIVE_SEL 1 in ``pclk`` for up to
       11 ns of the reset, so SWITCH_DONE follows the release. The plan
       gave no edge for that SWITCH_DONE.
     - minor
     - Case A does not happen. ``presetn`` also resets the core half of
       the event handshake (``u_core_reset`` of ``apb_regs`` into
       ``sync_pulse``), which clears the pending and held flags, so no
       event older than the reset is set. Section 7 says so, defines
       FUNC_LO as STATUS.ACTIVE_SEL 1 on a ``pclk`` edge of the reset,
       which makes case B a defined SWITCH_DONE, and gives the third
       ``pclk`` edge after the release (interface sheet section 8).
     - bench reset_apb run (long ``presetn`` in FUNC_LO, in FUNC_HI and
       with a core reset inside). Case A and the edge: none.
     - rule written, case A no fault
   * - M9
     - In FUNC_HI with RUN at 0 and 2 words buffered, software requests
       FUNC_LO and writes RUN 1 during the switch. Step 7 of section 6.1
       said that the core then starts without waiting for BUF_START, so it
       would stall at once and set UNDERFLOW, against section 5.2.
     - minor
     - None in the RTL. ``core_control`` keeps RUN as it was at the
       request (``restart_q``), and with RUN at 0 there the core passes
       through STOPPED and LEVEL after step 7 and waits for BUF_START.
       Section 6.1, section 8 and the interface sheet's sections 4.3, 7.1
       and 9 now say so.
     - bench workload_lo run (RUN written during a switch requested with
       RUN at 0)
     - no fault, documents corrected
   * - M10
     - A 20 ns ``presetn`` in FUNC_LO while the core runs. The first read
       after the release returns RUNNING, ACTIVE_SEL and SWITCHING as 1,
       where the register map listed 0x0000_0000.
     - minor
     - STATUS is listed as the state of the core, with no reset value of
       its own (section 4.1, interface sheet section 4.2).
     - bench reset_apb run (STATUS read after ``presetn`` once the core
       has stopped)
     - document corrected
   * - M11
     - The latency figures of the interface sheet counted synchronizer
       cycles only. With up to 1.0 ns on each crossing, CREDIT_OVF and
       UNDERFLOW take up to 39.4 ns, not 36.4 ns, and the buffer takes
       columns 9.0 ns after a release, not 7.0 ns.
     - minor
     - Every figure of interface sheet sections 4.3, 5, 7.1 and 8 includes
       the bound of each crossing on its way. The switch stop and the start
       level of section 12.3 include theirs too (row M4).
     - sign-off run (crossing bounds of section 9.5). The RTL bench has no
       path delay.
     - document corrected
