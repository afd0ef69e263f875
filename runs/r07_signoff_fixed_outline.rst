.. ===========================================================================
.. r07_signoff_fixed_outline.rst    Sign-off run on the fixed outline
.. ===========================================================================

==========================================
r07 Sign-off Run on the Fixed Outline
==========================================

1 Purpose
=========

This run repeated r06 with the notch obstruction extended over the core
margin along the notch walls, and with the ECO that splits slow wide nets
and runs each round in a session of its own. Synthesis, the floorplan and
placement, the clock trees and their figures are those of r06, because the
obstruction reaches only the routers. It ran every stage at 10 threads from
commit d622e9a, and ``make signoff RECORD=--record`` on the result, with the
views built from its ECO database and committed.

2 Flow
======

Detailed routing went from 17,144 violations after the first pass to
2,525, 1,715 and 144, and reached 0 in the sixth pass, where r06 had
stopped at 4 markers at the notch after 64 passes. The stage times at 10
threads, with other runs sharing the machine, are listed below.

================  ==========  ========================================
Stage             Time (s)    Result
================  ==========  ========================================
floorplan         65          0 pins moved clear of the straps
placement         352         44,196 cells, 47.9% of the L
clock trees       390         1,048 hold cells; setup +63.4 ps at SS
global route      711         no overflow; setup +3.9, hold +5.8 ps
detailed route    1,355       0 violations after 6 passes
final             217         setup -9.5 ps, hold -8.0 ps; no slew miss
ECO               997         one round; setup +7.8, hold +5.4 ps;
                              0 router violations, no slew miss
================  ==========  ========================================

3 Hold Cells by Class
=====================

Each hold cell of the ECO database was followed through its fanout to its
endpoints and back to its startpoints in a read-only STA session, and
counted once in the first class that fits. The classes of r05 and r07 are
compared below.

==========================================  ===========  ===========
Class                                       r05          r07
==========================================  ===========  ===========
Ingress ports to the ingress registers      1,918        870
SRAM write data and addresses               1,031        423
Scan inputs (SI)                            433          439
Other functional inputs                     271          286
Total                                       3,653        2,018
Cell                                        BUFx2 (R)    HB4xp67 (R)
==========================================  ===========  ===========

The largest class is set by the specification's 0 ps minimum input delay
at the framer ports. The ingress registers stand beside their pins, and
the 5% derates apply to the whole clock latency of about 200 ps at FF with
no common-path credit across the port's reference register, so each input
needs about 35 ps of delay. One delay cell now gives it where a chain of
four buffers did. The scan input class did not change, because chains are
stitched before the tree and their order does not follow its leaves.

4 Sign-off
==========

The verdict was SIGNOFF FAIL: 28 checks passed, four had nothing to judge,
and DRC failed on one rule. The main figures are listed below against r05.

=========================================  ===============  ===============
Figure                                     r05              r07
=========================================  ===============  ===============
Setup at SS, FUNC_HI                       +25.5 ps         +7.8 ps
Setup at SS, FUNC_LO                       +297.1 ps        +250.0 ps
Hold, worst of all modes (FF)              +7.2 ps          +5.4 ps
Hold at SS, SHIFT and CAPTURE              +11.2 ps         +12.5 ps
Setup at SS, CAPTURE                       not timed        +6,868 ps
Slew misses at SS                          3                0
Router violations                          1                0
IR drop, VDD and VSS                       1.72%, 1.95%     1.57%, 1.89%
Power, FUNC_HI workload                    90.0 mW          89.2 mW
Die area (bounding box)                    23,328 um2       22,404 um2
Cell area                                  6,282 um2        6,246 um2
Deck markers beyond the stock classes      0                6 (M4.S.2)
=========================================  ===============  ===============

The worst FUNC_HI setup path still starts at the coarse rotator's amount
register (``g_coarse[0].amount[8]`` to ``coarse[441]``). The ECO met it by
resizing, so the register was not duplicated. The DRC miss is one rule, in
3 of the 49 windows that the run sampled:

.. code-block:: text

   fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at
   (211.44, 3.23) in romblon_psf, (211.41, 3.23) in romblon_psf,
   (211.41, 0.54) in romblon_psf and 3 more; stock blocks have none

Each marker pairs an east M4 pin (211.44 to 211.68 um) with an M4 pad that
ends at 211.414 um at the same height. The pad belongs to the via stack
from a rail up to the last M5 strap pair, which the 0.3 um strap offset put
at the east core edge (211.30 to 211.42 um). The router does not see the
deck's end spacing rule, so it was clean. Run r08 moves the M5 straps to a
1.0 um offset, which puts the last pair 4.7 um from the east edge.

5 Own Checks
============

The own checks of ``make signoff`` ran on the same database. Their results
are listed below.

======================  ====================================================
Check                   Result
======================  ====================================================
rate switch (RTL)       pass: 128 switches, shortest pulse 500 ps high and
                        low, every column in order, aligned after 1
                        superframe; recovery 252 us (HI to LO) and 136 us
                        (LO to HI) after switches 1 ms apart
four-state              pass
floorplan               pass, no cell within 1.08 um of the notch walls
scan shift              pass, 6,481 of 6,481 flops in 16 chains (7 to 503)
scan capture            pass, 6,481 of 6,481 captured bits, no mismatch
clock latency, skew     pass: means 339.9 to 369.5 ps at SS, the clk_a
                        select branch 361.8 ps in FUNC_LO (388.5 ps in
                        r05); skew 61.9 ps at SS in every mode, CAPTURE
                        included (77.3 ps in r05), 58.1 ps at FF
SLVT share              pass, 11.8% of 48,437 cells
views: LEF, SDC         pass
views: timing models    miss: setup within 2.5 ps, but hold at the
                        outputs up to 28.7 ps (SS) and 14.1 ps (FF)
                        better in the model, 3,756 checks over 5 ps
rate switch (netlist)   pass, without delays: 66 switches, shortest
                        pulse 500 ps, 38,719 columns in order, aligned
                        after 1 superframe
======================  ====================================================

.. image:: images/r07_layout.png
   :width: 600

The picture shows the signed-off candidate after the ECO.
