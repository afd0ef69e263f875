.. ===========================================================================
.. integration.rst    Romblon-PSF notes for chip integration
.. ===========================================================================

=====================================
Romblon-PSF Integration Notes
=====================================

1 Block
=======

Romblon-PSF is one of the four frame builder slices of the 1.6 Tb/s
probabilistic-shaping DSP. It is one flat hard block, ``romblon_psf``, in
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C). Its outline is an L in a
211.68 x 105.84 um bounding box. It sits between the OTN framer on its west
edge and the matcher bank at the east edge of its south leg, with APB,
clocks, resets and test on its south edge.

The ports, registers, pin order, clock latencies and protocols are given in
the Romblon-PSF Interface Sheet. Section numbers cited below are those of the
block specification, Romblon-PSF Frame Builder Slice, unless another document
is named.

These notes go with release 1.2 of the block, a new implementation of the
function of release 1.1 with the same outline and pins. Section 11 gives
what changed against 1.1, and section 10 what 1.1 changed against 1.0.
Release 1.2 was signed off in run r13 with the release bars of the sign-off
command, and run r14 repeated it. Release 1.1 added the IRQ_STATUS register to release 1.0 as a
functional ECO on the routed 1.0 database. Release 1.0 was signed off in
run r09, whose routed database is equal to that of run r08, and figures
below that name r08 hold for both. Release 1.1 was signed off in run r11,
which repeated the ECO database of run r10, and figures that name r10 hold
for both.

2 Hand-off Views
================

The Makefile builds the hand-off views from the routed database. They are
listed below.

============  ===============================================================
View          Content
============  ===============================================================
GDS           final layout of the block
LEF           abstract with the 211.68 x 105.84 um bounding box, the pins,
              and obstructions on M1 to M7 over the L only, so the notch
              stays free
Liberty       timing model and early timing model for each mode (FUNC_HI,
              FUNC_LO, SHIFT, CAPTURE) at the slow and fast corners (SS and
              FF); the early model serves ``read_liberty -min``
Netlist       final Verilog netlist with scan chains, without tap, fill and
              decap cells
SPEF          extracted parasitics of the routed block, for flat timing of the
              chip (one extraction serves both corners)
SDC           constraints for each mode and corner, with every port delay
              counted from the clock port
============  ===============================================================

The port budgets of the block count from a register near the mean clock
arrival. The SDC views give each port delay as the budget plus that
register's arrival at the corner (late for ``-max``, early for ``-min``), so
they need no pin of the layout. The arrivals used are listed at the head of
each file.

A Liberty arc holds one delay. Each mode and corner therefore has two
timing models of the same cell: the model, whose clock-to-output arcs are
the latest arrival at each output, and the early model
(``romblon_psf_<mode>_<corner>_early.lib``), whose clock-to-output delay
tables follow flat early timing, load by load. The chip reads the model for
late timing and the early model for early timing, in OpenSTA::

    read_liberty -max romblon_psf_FUNC_HI_slow.lib
    read_liberty -min romblon_psf_FUNC_HI_slow_early.lib

Read alone, the model makes hold at the block's outputs up to 27.4 ps (SS)
and 13.2 ps (FF) more optimistic than flat timing (r08 database, own model
check, before the early models existed). With both read, setup and hold
at every compared port agree with flat timing of the routed block within
1.9 ps (r09, own model check of ``make views-check``). Both
models are written without the global OCV derates, which the chip applies
to their arcs as to its own cells.
The kit's flop and clock gate views must be read with the
condition on the clock gate's falling GCLK arc removed, as sign-off reads
them, because the modes hold some gates open by case analysis, and stock
OpenSTA then passes no clock through them.

3 Clocks
========

Each clock port has an insertion delay target of 350 ps at SS, measured as the
mean arrival at the block's sinks, with a tolerance of 35 ps. For ``clk_a``
and ``clk_b`` the delay runs through the block's clock multiplexer. The
measured delays of the signed-off run are given for each mode and corner in
the Romblon-PSF Interface Sheet.

The port budgets count from the block's mean arrival, so the chip must
balance the far ends of each interface against it. The chip's clock
arrival at the framer's ``clk_otn`` flops must equal its arrival at the
block's ``clk_otn`` port plus the block's insertion delay, and the same holds
for the matcher's flops on ``clk_a`` and ``clk_b``. Any difference adds to or
takes from the port budget one for one. The minimum external delay is 0 on
every port, so a neighbour whose clock arrives earlier than the block's mean
arrival must cover that difference with its own output hold time. The scan
ports are timed against ``scan_clk`` in the same way, with 2.0 ns each side.

``clk_a`` and ``clk_b`` must both run whenever a rate switch can happen. They
must also both run while ``rst_core_n`` is low, in the reset at power-up and
after test mode too, because the enable flops of the core clock multiplexer
have no reset and take their select only while both clocks run (Romblon-PSF
Frame Builder Slice, section 9.3). ``clk_otn`` and ``pclk`` must run while
their resets are low, because the logic behind each reset synchronizer has a
synchronous reset.

4 Floorplan and Power
=====================

4.1 Notch and keep-outs
-----------------------

The north-east quarter of the bounding box (x from 105.84 to 211.68 um, y
from 52.92 to 105.84 um) is the notch for the slice's FEC encoder. The block
has no row, cell, pin, strap or wire in it, and no pin on its two edges or on
the north edge. The block routes signals on M1 to M7 only.

The chip must respect the following keep-outs.

* No chip shape on M1 to M7 over the L. The LEF obstructs those layers over
  the whole L, and the chip's own routing crosses the block on M8 and above.
* The encoder's cells and wires in the notch keep the spacing of each layer
  from the notch walls, as they would from any obstruction of the LEF.
  Inside the L, the block's wires come as close to the walls as the
  spacing of their layer allows.
* Pins are met only at the west edge, at the east edge of the south leg and
  at the south edge, on the layers that the interface sheet gives.
* The M8 straps that feed the block must cross its M7 straps at the heights
  assumed below.

4.2 Supply feed
---------------

The block's supply pins are its M7 straps, which run north to south every
8.1 um, with VDD and VSS in pairs. The DSP feeds them from its horizontal M8
straps, with vias at every crossing.

The M8 pitch is an assumption of the block's sign-off, since the DSP grid is
not fixed yet. It is taken as 25 um for each rail, with VDD straps at 12.5,
37.5, 62.5 and 87.5 um and VSS straps at 25, 50, 75 and 100 um above the
block's south edge. The crossings at those heights are the supply sources
(``power.sources``) of the block's static IR drop check. On the fixed outline
they are 78 feed points per rail, listed below. A sparser M8 grid, or one
that misses some of the block's M7 straps, makes the block's figure invalid,
and the check must then be run again with the real crossings.

==========  ==================  ===================  ===========
Rail        M8 height           M7 straps crossed    Feed points
==========  ==================  ===================  ===========
VDD         12.5 and 37.5 um    26 each, full width  52
VDD         62.5 and 87.5 um    13 each, west half   26
VSS         25 and 50 um        26 each, full width  52
VSS         75 and 100 um       13 each, west half   26
==========  ==================  ===================  ===========

The block's static drop from the M8 crossings to its cells is taken at the
power of the sustained FUNC_HI workload of the testbench at the typical
corner (0.7 V). The 3% of each rail is shared between the block and the chip
grid above it, since the two drops add. The block's share is 2.2%, and the
chip grid down to the M8 crossings keeps 0.8% (5.6 mV). This split stands
until the chip agrees it (Romblon-PSF Design Review, row P3).

Sign-off counts each SRAM at its own Liberty power plus 1.5 mW. That is more
than the 1.5 mW per SRAM that the budget assumes, so a static drop that
passes at the sign-off power also passes at the assumed one.

The drops measured at sign-off, and on the same grid with another M8 phase,
are given below.

==================================  ===============  ===============  =====================
Feed                                VDD              VSS              Run
==================================  ===============  ===============  =====================
VDD at 12.5 + 25k um, VSS at 25k    1.72%            1.95%            r05 (216 x 108 um),
                                                                      sign-off
Either rail at 7.7 + 25k um         2.11%            2.13%            r05 review, P2
                                                                      (216 x 108 um)
VDD at 12.5 + 25k um, VSS at 25k    1.59%            2.08%            r08,
                                                                      sign-off
VDD at 12.5 + 25k um, VSS at 25k    1.63%            2.14%            r13 (release 1.2),
                                                                      sign-off
==================================  ===============  ===============  =====================

The second row takes each rail alone at the worst phase found, which leaves
the north edge 25 um from its last crossing. It was computed on the trial
route's instance powers with the 8.1 um grid, not by sign-off, and it has not
been repeated on the fixed outline.

5 Framer, Matcher and Software
==============================

The block relies on its neighbours and on software as listed below.

==========  ===================================================================
Party       Obligation
==========  ===================================================================
Framer      Keeps sending columns during a rate switch. Lowers its column rate
            to the OTUC3 share before a switch to FUNC_LO is requested, and
            raises it to the OTUC4 share only after SWITCH_DONE of a switch to
            FUNC_HI (section 6.3).
Matcher     Resets its credit state with ``rst_core_n``, then grants exactly
            the credit limit that the core took at that release, which is the
            value of CREDIT_MAX at the release, the first credit no earlier
            than the 8th core edge after it. Returns one credit per word
            taken in, within 13 core cycles of sampling it (sections 5.3 and
            6.2).
Matcher     Moves its egress clock to the one that ``mb_rate_sel`` names, then
            sets ``mb_rate_ack`` to the same value within 64 cycles of its new
            clock, counted from the core clock edge that changes
            ``mb_rate_sel`` with its own synchronizer and clock move included,
            and sends no credit in between (section 6.2).
            ``mb_rate_sel`` changes on the new clock, so the matcher takes it
            as an asynchronous input.
Matcher     Holds an input buffer sized for a credit loop of 11 core cycles
            (section 5.4).
Software    Leaves at least 1 ms between rate switches, counted from the later
            of the last switch and the last release of ``rst_otn_n`` or
            ``rst_core_n``, waits 1.25 ms after a RUN rise that finds more
            than BUF_START words waiting before it requests a switch, and
            keeps BUF_START at 38 words or less (section 6.4). Changes the
            profile registers, ALIGN_LO, ALIGN_HI and BUF_START only while
            the core is stopped, or after SWITCH_DONE (section 4.3). Writes
            neither RATE_SEL nor CREDIT_MAX from 10 ns before to 10 ns after
            the release of ``rst_core_n`` (section 7). A CREDIT_MAX write
            takes effect at the release of the next core reset, and holds 1
            to 31 by then (section 5.3). The matcher must then be set to
            grant the same number.
==========  ===================================================================

6 Reset Release
===============

The three resets are asynchronous and active low, and each is released
through a synchronizer in every domain that it reaches. The rules for
releasing them are given below.

* ``rst_core_n`` and ``rst_otn_n`` together reset the elastic buffer, which
  takes columns only after both releases have passed their synchronizers.
* After ``rst_core_n`` is released, the block counts credits from the 4th core
  edge, and the matcher's first credit must not come before the 8th.
* ``pready`` is 0 while the APB logic is in reset, so an access waits for the
  release of ``presetn``.
* A reset of one domain alone leaves the other domains running, with the
  effects given in section 7.
* A reset pulse must last at least four cycles of the slowest clock of
  every domain that it reaches. For ``rst_core_n``, which also reaches
  ``pclk``, that is four ``pclk`` cycles (20 ns).
* After power-up and after ``test_mode`` falls, all three resets stay low
  for at least 30 ns with every clock running, and ``rst_core_n`` is
  released no earlier than ``presetn`` (section 7).

7 Test
======

``test_mode`` is static. It may change only while ``rst_core_n``,
``rst_otn_n`` and ``presetn`` are all low. A scan load can leave both enables
of the core clock multiplexer set, so the core clock can carry one irregular
pulse when ``test_mode`` falls, and the core reset keeps that pulse from
reaching any state. While ``test_mode`` is 1 the outputs of the reset
synchronizers are held inactive, so the reset ports do not disturb a pattern.

A scan pattern runs with ``test_mode`` at 1 throughout and with only
``scan_clk`` toggling. The functional clock ports are held low, and the
functional gate of every clock root stays closed. The steps are given below.

====  ===========  =======================================================
Step  ``scan_en``  Action
====  ===========  =======================================================
1     1            Load: one ``scan_clk`` cycle per bit of the longest
                   chain (406 in release 1.2), at 100 MHz at most.
2     0            Capture: ``scan_en`` falls, the functional inputs are
                   applied, and one ``scan_clk`` pulse reaches every
                   root.
3     1            Unload: ``scan_en`` rises and the chains shift out.
                   The next load can run in the same shift.
====  ===========  =======================================================

Every input (``scan_in``, ``scan_en`` and, in capture, the functional
inputs) may change from 0 to 2.0 ns after a ``scan_clk`` edge, counted from
the block's mean arrival. Every output (``scan_out`` and, after the capture
pulse, the functional outputs) is valid 2.0 ns before the next edge and holds
until that edge. The capture is timed in the CAPTURE mode of the hand-off
views. The
``scan_en`` transitions themselves are timed by the flow's constraints at
2.0 ns against ``scan_clk``, and by none of the sign-off modes, which hold
``scan_en`` constant.

8 Size
======

The locked ``cells`` limit of 96,000 is a planned ceiling for the sign-off
size check, which allows 1.5 times it, 144,000 cells, in synthesis. The size
target is the specification's estimate of about 48,000 placed cells. The
counts are given below beside that estimate.

=========================================  ==============  ====================
Figure                                     Cells           Run
=========================================  ==============  ====================
Specification's estimate, placed           about 48,000
Locked ceiling (size check: 1.5 times it)  96,000
Synthesized scan netlist                   44,317          r05
Placed, before the clock tree              44,196          r07
Placed, sign-off                           49,979          r05 (216 x 108 um)
Placed, sign-off                           48,351          r08
Placed, sign-off, release 1.1              48,451          r11
Placed, sign-off, release 1.2              46,719          r13
Of which spare cells, release 1.2          440             r13
=========================================  ==============  ====================

9 Estimates
===========

The kit's SRAM (``fakeregfile_128x64``) has a typical timing view only, and
its power model carries far more internal power than the budget assumes.
Every figure that rests on it is an estimate. These figures are listed below.

==========================================  ===================================
Figure                                      Why it is an estimate
==========================================  ===================================
Setup and hold of every path into or out    SRAM delays from the typical view,
of an SRAM, in every mode and corner        with a 10% derate
Liberty arcs of the hand-off views that     same view
pass through an SRAM
SRAM input hold of 50 ps, met by delay      typical view only
cells on the SRAM inputs
Insertion delay and skew at the SRAM        clock pin load from the typical
clock pins                                  view
Block power and the SRAM share of it        SRAM power model, plus 1.5 mW per
                                            SRAM at sign-off
Static IR drop on both rails                taken at that power, so
                                            pessimistic
==========================================  ===================================

10 Release 1.1
==============

10.1 Change
-----------

Release 1.1 adds IRQ_STATUS at APB offset 0x04C, read-only, whose bits 5:0
read EVENTS AND IRQ_EN (Romblon-PSF Frame Builder Slice, section 4.5). A
read of 0x04C completes with ``pslverr`` low, where release 1.0 answers it
as unmapped. ``irq`` and every other port, register and protocol are those
of release 1.0.

The change was made on the routed 1.0 database. The read data bits 5:0 and
the unmapped-address flag of the APB registers take new fan-in cones from
the synthesis of the patched RTL, the gates of their old cones that were
left without loads are removed, and the new paths get their own hold
buffers. The cells and nets of the change are listed below (run r10).

=========================================  =====================================
Item                                       Release 1.1 against 1.0
=========================================  =====================================
Registers with a new next state            ``u_apb_regs.prdata[5:0]``,
                                           ``u_apb_regs.unmapped_q``
Cells added                                188 (174 logic gates, 14 hold
                                           buffers), all in the APB register
                                           area of the south leg
Cells removed                              88 gates of the old cones
Cells resized or moved                     none
Nets routed again                          455 (188 new, 88 removed, 179 with
                                           new wiring, none of them clocks)
Flip-flops, scan chains, clock tree        unchanged
Pins, pin order, outline                   unchanged
=========================================  =====================================

The block has no spare cells, so the ECO places its new cells on free
sites and is not metal-only. A metal-only version of such a change would
need spare gates placed with the block (a few tens of NAND, NOR,
AND-OR and inverter cells and a few hold buffers near the APB registers,
inputs tied, left out of the tree and the repairs), so that the new cones
could be built from them by rewiring M1 and above, with the base layers of
1.0 kept.

10.2 Views
----------

The views of release 1.1 are in ``views/1.1/``, and those of 1.0 at its
release commit b777dee. The LEF of 1.1 is identical to that of 1.0 but for
its header line. The SDC views differ in
the clock arrivals listed at their head and in the port delays counted from
them, by up to 1.6 ps.

The Liberty arcs of the APB inputs moved, because the new decode cone and
its hold buffers lie on their paths. The arcs that moved by more than
0.5 ps at either corner are listed below as the largest change, 1.1 less
1.0, over the bits of each port and the functional modes (r09 and r10
models). A positive setup or hold change asks more of the chip, and a
positive clock-to-output change is a later output. SHIFT and CAPTURE moved
alike against ``scan_clk``.

=============================  =================  ============  ============
Arc                            Check              SS (ps)       FF (ps)
=============================  =================  ============  ============
``paddr`` to ``pclk``          setup              +103.5        +23.6
``paddr`` to ``pclk``          hold               -27.7         -18.3
``psel`` to ``pclk``           setup              +2.7          +1.6
``psel`` to ``pclk``           hold               -50.9         -23.9
``pwdata`` to ``pclk``         setup, hold        -4.0, +2.8    -2.4, +2.0
``pwrite`` to ``pclk``         setup, hold        -2.0, +2.9    -0.6, -3.9
``penable`` to ``pclk``        setup, hold        -2.3, +2.1    -1.0, +0.9
``pslverr`` from ``pclk``      clock to output    -2.4          -1.1
``prdata`` from ``pclk``       clock to output    +1.3          +0.6
``scan_out`` from the core     clock to output    +2.5          +1.3
``scan_in`` to every clock     setup              -0.6          -0.3
``presetn`` to every clock     setup              -0.6          -0.2
``mb_rate_ack``, ``mb_valid``  setup, hold, out   up to 0.6     below 0.5
=============================  =================  ============  ============

The setup of ``paddr`` takes 103.5 ps more of the 3 ns that its 2.0 ns
budget leaves in the 5 ns ``pclk`` period, and the 1.1 sign-off passes
every port budget. These figures come from ``python3 scripts/compare_views.py views views/1.1``
on the committed Liberty files of both releases (at commit 5b7709d), which
takes each setup and hold value and each clock-to-output delay at the
largest load of its table. The same comparison gives the insertion delay
of ``pclk`` 0.5 to 0.7 ps later at SS and 0.2 to 0.3 ps later at FF in
release 1.1, and that of every other clock within 0.2 ps.

10.3 Sign-off
-------------

Release 1.1 has its own sign-off configuration,
``signoff/romblon_psf_1_1.toml``, with the same limits as 1.0, a frozen
table that keeps the ports, pins, pin order, outline, clock tree and
placement of the 1.0 database, and goals on the cells added and the nets
routed again. Setup, hold, skew, IR drop and power moved by less than
0.7 ps, 0.01 percentage points and 3 uW (runs/r10_eco_irq_status.rst).


11 Release 1.2
==============

11.1 Change
-----------

Release 1.2 has the function, outline, pins and pin order of release 1.1
and is a new placement, clock tree and routing of the merged RTL (section
16). Nothing changes at the ports or registers. The changes that the chip
sees are listed below.

=========================================  =====================================
Item                                       Release 1.2 against 1.1
=========================================  =====================================
LEF                                        equal but for its header line
Scan chains                                16 chains of 405 or 406 flops, where
                                           1.1 had 7 to 503, so a pattern takes
                                           406 shift cycles instead of 503
Scan chains and clock roots                the chains are cut from one list of
                                           the flops of all roots, and chains
                                           0 and 2 cross roots through four
                                           lockup latches, so chains 0 to 4
                                           start or end on other roots than in
                                           1.1 (section 11.3)
Spare cells                                44 groups of 10 cells (section 11.2)
Clock insertion delay                      new tree, figures in the Romblon-PSF
                                           Interface Sheet, section 10.2
Timing models                              new values (section 11.3)
=========================================  =====================================

A scan pattern still runs as section 7 gives, with one ``scan_clk`` cycle
per bit of the longest chain. The lockup latches need no care from the
tester, because every root runs on ``scan_clk`` in SHIFT.

11.2 Spare cells
----------------

Each spare group holds two NAND2, two NOR2, two inverters, a buffer, an
AO22, a plain flop (DFFHQNx1, off the chains and the clock trees) and a tie
cell that holds every input low. A metal-only change can rewire them from
M1 up. Section 15 of the block specification gives the rules. The place of
every group is given below.

.. include:: spare_places.rst

11.3 Views
----------

The views of release 1.2 are in ``views/1.2/``, and those of release 1.1 in
``views/1.1/``. ``make views-compare VIEWS_PREVIOUS=views/1.1`` compares the
Liberty models of 1.1 with those just built.
In the functional modes, the arcs of the scan ports below are timed against
another clock than in 1.1, because the chains now pass from one root to the
next. They are listed with the number of views (mode, corner, model and
early model) in which they moved, and are not compared by value.

========================  ===============  =========  =========  =====
Pins                      Check            1.1 clock  1.2 clock  Views
========================  ===============  =========  =========  =====
``scan_in[1]``            setup            clk_b      clk_otn    8
``scan_in[3]``            setup            clk_otn    clk_a      4
``scan_in[3]``            setup            clk_otn    clk_b      4
``scan_in[4]``            setup            pclk       clk_a      4
``scan_in[4]``            setup            pclk       clk_b      4
``scan_out[0]``           clock to output  clk_a      clk_otn    8
``scan_out[1]``           clock to output  clk_b      clk_otn    8
``scan_out[2]``, ``[3]``  clock to output  clk_otn    clk_a      4
``scan_out[2]``, ``[3]``  clock to output  clk_otn    clk_b      4
``scan_out[4]``           clock to output  pclk       clk_a      4
``scan_out[4]``           clock to output  pclk       clk_b      4
========================  ===============  =========  =========  =====

In the functional modes the scan ports carry nothing and are bounded only
(interface sheet, section 10.3), so these arcs matter to the chip in SHIFT
and CAPTURE alone, where every arc is on ``scan_clk``.

The largest moves of the functional arcs, 1.2 less 1.1, are listed below
over the bits of each port, FUNC_HI and FUNC_LO, with the sign convention
of section 10.2. Every other arc of a functional port moved by less than
60 ps at SS.

=============================  ===============  ==========  ==========
Arc                            Check            SS (ps)     FF (ps)
=============================  ===============  ==========  ==========
``paddr`` to ``pclk``          setup            -165.7      -82.7
``psel`` to ``pclk``           setup            -163.9      -88.6
``pwdata`` to ``pclk``         setup, hold      -133.1,     -67.6,
                                                -108.9      -46.6
``otn_data`` to ``clk_otn``    setup, hold      +117.5,     +52.5,
                                                -102.1      -45.3
``otn_tag`` to ``clk_otn``     setup, hold      +113.6,     +51.3,
                                                -97.5       -44.2
``mb_data`` from the core      clock to output  +97.4       +45.5
``mb_credit`` to the core      setup, hold      +96.3,      +36.2,
                                                -91.7       -36.7
``psel``, ``paddr``            hold             +82.2,      +36.5,
to ``pclk``                                     +76.0       +36.6
``mb_rate_ack`` to the core    setup, hold      -75.9,      -24.0,
                                                +59.7       +14.6
=============================  ===============  ==========  ==========

The placement and the tree are new, so every arc moved. The block still meets every port budget of
the interface sheet in every mode, as the sign-off of release 1.2 shows
(section 11.4), so a chip that meets those budgets needs no change. Of the
clock tree paths in the models, the shortest one of ``clk_otn`` at SS moved
most, by +23.4 ps (303.8 to 327.2 ps). In SHIFT and CAPTURE the largest move is
-165.7 ps on the setup of ``paddr`` to ``scan_clk`` at SS. These figures
come from ``scripts/compare_views.py views/1.1 views/1.2``.

11.4 Sign-off
-------------

Release 1.2 is signed off with ``signoff/romblon_psf.toml``, the
configuration of release 1.0 and of the merged RTL, with the release bars.
Run r13, ``make release`` from an empty build folder, gave SIGNOFF PASS and
repeated the development run r12. The figures that the chip sees are
listed below beside those of release 1.1 (r11).

=================================  ===============  ===============
Figure                             1.1 (r11)        1.2 (r13)
=================================  ===============  ===============
Setup, FUNC_HI at SS               +4.4 ps          +37.0 ps
Hold, every mode at FF             +6.8 ps          +7.9 ps
Static IR drop, VDD and VSS        1.59%, 2.08%     1.63%, 2.14%
Power, FUNC_HI workload (TT)       89.5 mW          84.6 mW
Placed standard cells              48,451           46,719
Standard-cell area                 6,254.6 um2      6,023.7 um2
Shift cycles for one pattern       503              406
Spare cells                        none             440 in 44 groups
=================================  ===============  ===============

The 440 spare cells take 43.0 um2 and are counted in the cells and the
area above. Power and IR drop rest on the kit's SRAM model and are
estimates (section 9).

12 Release 1.3
==============

12.1 Change
-----------

Release 1.3 has the outline, pins, pin order and LEF of release 1.2 and is a
new layout of its RTL with six faults mended (Romblon-PSF Frame Builder
Slice, section 17). The changes that the chip and its software see are
listed below.

==============================  ==================================================
Item                            Release 1.3 against 1.2
==============================  ==================================================
CREDIT_MAX                      taken by the core only while ``rst_core_n`` is
                                low (section 5)
BUF_START reset value           0x20 (32 words), where 1.2 had 0x40
UNDERFLOW, CREDIT_OVF           held in the core until ``pclk`` takes them, so
                                two events close together set the bit
Start level                     the first word leaves only once BUF_START words
                                are held
SWITCH_DONE after ``presetn``   also set after the release when the switch
                                ended during the reset
Credits at a limit of 0         dropped with CREDIT_OVF, and no word is sent
``rst_core_n`` pulse            at least 20 ns, because it also reaches ``pclk``
Scan chains                     6,488 flops in 16 chains of 405 or 406, with 4
                                lockup latches
Timing models                   new values (section 12.2)
==============================  ==================================================

12.2 Views
----------

The views of release 1.3 are in ``views/1.3/``. In run r16, ``make
views-compare`` compared them with those of release 1.2 in
``views/1.2/``. No arc of a scan
port moved to another clock. The placement and the tree are new, so the
port arcs moved by up to 128.5 ps at SS, the most on the setup of
``scan_in`` to the core clocks. Of the functional ports, the setup of
``otn_data`` moved most (+117.7 ps), then the hold of ``pwdata``
(+108.5 ps). These figures come from ``make views-compare`` on the
committed views. The sign-off of release 1.3 meets
every port budget of the interface sheet in every mode, so a chip that
meets those budgets needs no change.

12.3 Sign-off
-------------

Release 1.3 is signed off with ``signoff/romblon_psf.toml`` and the release
bars in run r16. Its figures that the chip sees are listed below beside
those of release 1.2 (r13).

=================================  ===============  ===============
Figure                             1.2 (r13)        1.3 (r16)
=================================  ===============  ===============
Setup, FUNC_HI at SS               +37.0 ps         +70.7 ps
Hold, every mode at FF             +7.9 ps          +8.9 ps
Static IR drop, VDD and VSS        1.63%, 2.14%     1.63%, 2.22%
Power, FUNC_HI workload (TT)       84.6 mW          84.7 mW
Placed standard cells              46,719           46,864
Standard-cell area                 6,023.7 um2      6,036.9 um2
Shift cycles for one pattern       406              406
Spare cells                        440 in 44        440 in 44
                                   groups           groups
=================================  ===============  ===============

The VSS drop lies 0.02 points above the block's 2.2% share of section 4.2.

13 Release 1.4
==============

13.1 Change
-----------

Release 1.4 has the RTL, outline, pins, pin order and LEF of release 1.3
and is a new layout of it with a new flow (run r19). The
chip and its software see no change of function, registers, reset rules or
scan chain lengths. What changed is listed below.

==============================  ==================================================
Item                            Release 1.4 against 1.3
==============================  ==================================================
SRAM read clocks                on one driver in the middle of the SRAM array
                                (Romblon-PSF Frame Builder Slice, section 11.3)
Far clock sink                  a sink more than 50 um from its clock driver gets
                                a driver of its own (section 11.5)
Clock slew at TT                45.19 ps, where 1.3 had 42.8 ps; at most 60 ps
Skew at SS                      58.5 ps, where 1.3 had 76.8 ps
Hold cells                      1,784, where 1.3 had 1,580
Timing models                   new values (section 13.2)
==============================  ==================================================

13.2 Views
----------

The views of release 1.4 are in ``views/``, and ``make views-compare``
compares them with those of release 1.3 in ``views/1.3/``. The placement
and the tree are new, so the port arcs moved by up to 182.5 ps at SS, the
most on the setup of ``scan_in`` to ``scan_clk`` in SHIFT. Of the
functional ports, the setup of ``pwdata`` moved most (-131.2 ps), then the
setup of ``otn_data`` (+120.1 ps). The setup of ``mb_rate_ack`` moved by
+87.0 ps and its hold by -71.5 ps, as the flop that samples it now has a
clock driver of its own. The latest clock tree path of ``clk_a`` in
FUNC_HI is 25.6 ps shorter at SS (367.1 ps against 392.7 ps). These
figures come from ``make views-compare`` on the views of r19. The sign-off
of release 1.4 meets every port budget of the interface sheet in every
mode, so a chip that meets those budgets needs no change.

13.3 Sign-off
-------------

Release 1.4 is signed off with ``signoff/romblon_psf.toml`` in run r19.
Its figures that the chip sees are listed below beside those of release
1.3 (r16).

=================================  ===============  ===============
Figure                             1.3 (r16)        1.4 (r19)
=================================  ===============  ===============
Setup, FUNC_HI at SS               +70.7 ps         +45.2 ps
Hold, every mode at FF             +8.9 ps          +10.0 ps
Static IR drop, VDD and VSS        1.63%, 2.22%     1.57%, 2.10%
Power, FUNC_HI workload (TT)       84.7 mW          84.7 mW
Placed standard cells              46,864           47,041
Standard-cell area                 6,036.9 um2      6,053.8 um2
Shift cycles for one pattern       406              406
Spare cells                        440 in 44        440 in 44
                                   groups           groups
=================================  ===============  ===============

The VSS drop lies inside the block's 2.2% share of section 4.2.
