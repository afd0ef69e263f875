.. ===========================================================================
.. r17_rebuild_and_read_clocks.rst    Rebuild of 1.3 and the SRAM read clocks
.. ===========================================================================

===============================================
r17 Rebuild of Release 1.3 and SRAM Read Clocks
===============================================

1 Purpose
=========

This run rebuilt release 1.3 (commit db155f5) with ``make eco views`` in a
clean clone with an empty build folder, at 10 threads for every stage, on
another machine of the same kind as that of r16 (15 cores). It then tried
a new driver for the SRAM read clocks by running the stages from
``3_place.odb`` of the rebuild by hand, and a changed ECO on the rebuilt
final database. The changes went into commit a55dc8e, which r18 lays out.

2 Rebuild of Release 1.3
========================

Synthesis, placement and the clock tree stage repeated r16: the tree stage
inserted the same 1,210 hold buffers, with setup at +110.5 ps at SS. The
global route stage did not. Its repair inserted 261 and 133 hold buffers,
where r16 inserted 266 and 121, and left setup at +74.3 ps at SS, where
r16 had +89.8 ps. A second run of that stage from the same ``4_cts.odb``
on this machine gave the same figures, so the stage repeats on one machine
but not across the two. The ECO then stopped in its incremental global
route:

.. code-block:: text

   [INFO FLW-0965] Hold cells taken out: 251 of 366 with 11 ps left
   [INFO FLW-0953] Round 1: nets new or changed by the ECO: 603
   [ERROR GRT-0116] Global routing finished with congestion.

The committed flow of release 1.3 therefore does not rebuild its database
on this machine. With overflow allowed in the ECO's incremental route
(``ROUTE_KEEP_CONGESTION=1`` at 4 threads), the detailed route of the ECO
ended with 0 violations, and hold at FF ended at +6.2 ps in the flow's
timing. That database had 72.4 ps of skew at SS in FUNC_HI and 1,615 hold
cells.

3 SRAM Read Clocks
==================

The skew of the rebuilt final database ran from 315.8 ps at a lone flop on
a level-2 buffer of the free core tree to 387.9 ps at the read clock of
``u_sram_7`` (FUNC_HI, SS, midway between early and late). The eight read
clock buffers shared ``clknet_2_0_0_clock_core_free_clk`` with its leaf
buffers. That net is driven by one BUFx12 at x = 64.6 um, y = 40.2 um and
reaches the buffers beside the pins at y = 37.0, 70.5 and 103.7 um, so the
read clocks arrived in three steps by SRAM row:

.. code-block:: text

   Read clock pins (FUNC_HI, SS)   Placement (ps)   Routed (ps)
   u_sram_0, u_sram_1              375.6 to 376.5   363.2 to 364.4
   u_sram_2 to u_sram_4            391.2 to 392.1   378.5 to 379.5
   u_sram_5 to u_sram_7            399.4 to 400.1   387.1 to 387.9

The leaf balance only raises early leaves, so nothing brought these back.
In the trial the read clock buffers hang on ``clock_sram_read``, a
BUFx16f in the middle of the array on the core root net, which the group
balance treats like a stage gate. Its group arrived at 355.6 ps at
placement, and the read clocks at 322.4 to 328.6 ps once routed.

========================================  ==============  ==============
FUNC_HI, SS                               1.3 rebuilt     Trial
========================================  ==============  ==============
Skew at placement (tree stage)            80.7 ps         44.4 ps
Skew, final database                      72.1 ps         61.1 ps
Setup after the tree stage                +110.5 ps       +91.7 ps
Hold buffers, tree and global route       1,210 + 394     1,179 + 526
Setup, final database                     +58.4 ps        +48.3 ps
========================================  ==============  ==============

The late end of the trial is the ``clk_b`` select branch (369.7 to
370.0 ps on ``clkbuf_1_1__f_u_core_clock.hi_clk``) and its early end a
leaf of the free core tree at 308.9 ps. Global routing of the trial found
hold at FF down to -22.6 ps (TNS -2,302 ps) on the ingress write data
flops, where the rebuild found -6.6 ps, and inserted 132 more hold buffers.
The ingress flops arrived within 0.1 ps of the same place relative to the
reference pin of their port budget (``u_ingress.write_data[159]``) in both
trees at placement, so the cause was not found in this run.

4 ECO Rounds
============

The trial's ECO, with overflow allowed, took out 333 of 552 hold cells and
inserted 151. Detailed routing stopped twice on a pin without access point
(FLW-0958) and passed at the third attempt. Hold at FF then read +4.0 ps in
the flow's timing, at SRAM write data pins of ``u_sram_6`` whose new hold
cells had been routed, and the stage ended, because a second round ran only
for a negative slack. A second round by hand read +6.6 ps, and ``signoff
--only timing`` on that database read +6.6 ps in SHIFT and CAPTURE at FF,
under the release hold target of 6.8 ps. A third round read +10.0 ps. The
ECO now repeats a round while hold at FF is under 7 ps, up to three
rounds.

The trial ended with 1,537 hold cells (701 on ingress inputs, 435 on SRAM
inputs, 48 on scan inputs and 353 others), against 1,615 for the rebuild
and the target of 1,450.

5 Not Run
=========

The trial's databases were not signed off in full. The clock latency
figures above are for FUNC_HI at SS only. r18 runs the flow of a55dc8e
from an empty build folder. No layout picture was made of the
trial databases, which were built by hand outside ``make``.
