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
ASAP7, designed for 1.0 GHz at SS (0.63 V, 100 C). It sits between the OTN
framer on its west edge and the matcher bank at the east edge of its south
leg, with APB, clocks, resets and test on its south edge.

The ports, registers, pin order, clock latencies and protocols are given in
the Romblon-PSF Interface Sheet. Section numbers cited below are those of the
block specification, Romblon-PSF Frame Builder Slice.

The block is not signed off yet. Its sign-off status is in the README.

2 Hand-off Views
================

The Makefile builds the hand-off views from the routed database. They are
listed below.

============  ===============================================================
View          Content
============  ===============================================================
GDS           final layout of the block
LEF           abstract with the 216 x 108 um bounding box, the pins, and
              obstructions on M1 to M7 over the L only, so the notch stays
              free
Liberty       timing model for each mode (FUNC_HI, FUNC_LO, SHIFT) at the
              slow and fast corners (SS and FF)
Netlist       final Verilog netlist, with scan chains
SPEF          extracted parasitics of the routed block, for flat timing of the
              chip
SDC           constraints for each mode (FUNC_HI, FUNC_LO, SHIFT)
============  ===============================================================

The SRAMs have a typical timing view only, so every figure of the Liberty
models and of the block's timing that passes through an SRAM is an estimate.
Scan capture has no timing view and no model yet (section 13).

3 Clocks
========

Each clock port has an insertion delay target of 350 ps at SS, measured as the
mean arrival at the block's sinks, with a tolerance of 35 ps. For ``clk_a``
and ``clk_b`` the delay runs through the block's clock multiplexer. The
port budgets of the block count from that mean arrival, so the chip balances
the framer's ``clk_otn`` sinks and the matcher's ``clk_a`` and ``clk_b``
sinks to arrive together with the block's. The Liberty models carry the
measured latencies.

``clk_a`` and ``clk_b`` must both run whenever a rate switch can happen. The
clock that CTRL.RATE_SEL names must run while ``rst_core_n`` is low, and
``clk_otn`` and ``pclk`` must run while their resets are low, because the
logic behind each reset synchronizer has a synchronous reset.

4 Floorplan and Power
=====================

4.1 Notch
---------

The north-east quarter of the bounding box (x from 108 to 216 um, y from 54
to 108 um) is the notch for the slice's FEC encoder. The block has no row,
cell, pin, strap or wire in it, and no pin on its two edges or on the north
edge. The block routes signals on M1 to M7 only.

4.2 Supply feed
---------------

The block's supply pins are its M7 straps, which run north to south. The DSP
feeds them from its horizontal M8 straps, with vias at every crossing.

The M8 pitch is an assumption of the block's sign-off, since the DSP grid is
not fixed yet. It is taken as 25 um for each rail, with VDD straps at 12.5,
37.5, 62.5 and 87.5 um and VSS straps at 25, 50, 75 and 100 um above the
block's south edge. The crossings at those heights are the supply sources
(``power.sources``) of the block's static IR drop check. A sparser M8 grid,
or one that misses some of the block's M7 straps, makes the block's figure
invalid, and the check must then be run again with the real crossings.

The M7 straps lie every 8.1 um, with VDD and VSS in pairs. The block's static
drop from the M8 crossings to its cells is taken at the power of the
sustained FUNC_HI workload of the testbench at the typical corner (0.7 V),
with the SRAMs' Liberty power and 1.5 mW more for each SRAM. The 3% of each
rail is shared between the block and the chip grid above it, since the two
drops add. The block's share is 2.2%, and the chip grid down to the M8
crossings keeps 0.8% (5.6 mV).

The drops measured at sign-off, and on the same grid with another M8 phase,
are given below.

==================================  ===========  ===========  ===============
Feed                                VDD          VSS          Run
==================================  ===========  ===========  ===============
VDD at 12.5 + 25k um, VSS at 25k    1.72%        1.95%        r05, sign-off
Either rail at 7.7 + 25k um         2.11%        2.13%        r05 review, P2
==================================  ===========  ===========  ===============

The second row takes each rail alone at the worst phase found, which leaves
the north edge 25 um from its last crossing. It was computed on the trial
route's instance powers with the 8.1 um grid, not by sign-off.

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
Matcher     Resets its credit state with ``rst_core_n``, then grants
            CREDIT_MAX credits, the first no earlier than the 8th core edge
            after the release. Returns one credit per word taken in (section
            5.3).
Matcher     Moves its egress clock to the one that ``mb_rate_sel`` names, then
            sets ``mb_rate_ack`` to the same value, and sends no credit in
            between (section 6.2). ``mb_rate_sel`` changes on the new clock,
            so the matcher takes it as an asynchronous input.
Matcher     Holds an input buffer sized for a credit loop of 11 core cycles
            (section 5.4).
Software    Leaves at least 1 ms between rate switches, and keeps BUF_START
            plus the backlog of one switch below 128 words (section 6.4).
            Changes the profile registers, CREDIT_MAX and BUF_START only while
            the core is stopped, or after SWITCH_DONE (section 4.3).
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
