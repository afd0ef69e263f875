.. ===========================================================================
.. r08_signoff.rst    Sign-off run with the M5 straps off the east edge
.. ===========================================================================

==========================================
r08 Sign-off Run
==========================================

1 Purpose
=========

This run repeated r07 with the M5 straps at a 1.0 um offset instead of
0.3 um, so that the last strap pair stands 4.7 um from the east core edge
and its via stacks leave no M4 pad beside the east M4 pins (the M4.S.2
miss of r07). It ran every stage at 10 threads from the flow of commit
ed91c39, whose ECO restarts a round in a new session when the router loses
a pin's access point. The full ``signoff`` run with ``--record`` and the own
checks of ``make signoff`` ran on its ECO database, with the views built
from it and committed.

2 Flow
======

The power grid also moved the placement, so r08 is a new placement, clock
tree and route, not a repair of r07. The stages and their results are
listed below, at 10 threads with other runs sharing the machine.

================  ==========  ========================================
Stage             Time (s)    Result
================  ==========  ========================================
floorplan         91          0 pins moved clear of the straps
placement         448         44,258 cells
clock trees       506         1,100 hold cells; setup +112.4 ps at SS
global route      914         no overflow; setup +21.9, hold +5.9 ps
detailed route    1,340       0 violations after 5 passes
final             198         setup -18.9 ps, hold +0.7 ps
ECO               1,296       one round, restarted once; setup +4.4,
                              hold +6.8 ps; 0 router violations
================  ==========  ========================================

The first ECO attempt stopped on pin access, and its retry in the same
session left shorts:

.. code-block:: text

   [WARNING FLW-0958] No access point on
     u_pad_insert.g_fine\[0\].segment\[75\]$_DFF_P_/SE: net3881 is routed again
   [INFO FLW-0955] Router violations after the last pass: 169

The ECO now starts the round again in a new session from its starting
database, with that net's wires removed along with the nets that the
repair touched. That attempt ended with ``Router violations after the last
pass: 0``. The split of slow wide nets acted once (``net2690: 116 loads
split over 5 buffers``).

3 Sign-off
==========

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, antenna,
levels, faults and record had nothing to judge. The run took 28 minutes at
6 jobs. Its main figures are listed below against r07.

=========================================  ===============  ===============
Figure                                     r07              r08
=========================================  ===============  ===============
Setup at SS, FUNC_HI                       +7.8 ps          +4.4 ps
Setup at SS, FUNC_LO                       +250.0 ps        +255.0 ps
Hold, worst of all modes (FF)              +5.4 ps          +6.8 ps
Hold at SS, SHIFT and CAPTURE              +12.5 ps         +16.3 ps
Setup at SS, SHIFT and CAPTURE             +1,206, +6,868   +1,194, +6,838
Slew misses at SS                          0                0
Router violations                          0                0
Deck markers beyond the stock classes      6 (M4.S.2)       0
IR drop, VDD and VSS                       1.57%, 1.89%     1.59%, 2.08%
Power, FUNC_HI workload                    89.2 mW          89.5 mW
Cell area                                  6,246 um2        6,247 um2
=========================================  ===============  ===============

The worst FUNC_HI setup path starts at the coarse rotator's amount register
again, and the ECO met it by resizing. The VSS drop rose to 2.08% against
the block's share of 2.2%, at the SRAM clock buffers of the west half.

The hold cells of the ECO database, counted by class as in r07, are 1,854
(ingress ports 577, SRAM inputs 468, scan SI 427, other 382), against 2,018
in r07 and 3,653 buffers in r05.

4 Own Checks
============

The own checks ran on the r08 database with the commands that ``make
signoff`` runs, side by side with the sign-off run rather than after it.
The RTL rate switch and the four-state simulation depend only on the RTL
and benches, which are those of r07, and passed in the r07 run of ``make
signoff``. The results are listed below.

======================  ====================================================
Check                   Result
======================  ====================================================
floorplan               pass, no cell within 1.08 um of the notch walls
scan shift              pass, 6,481 of 6,481 flops in 16 chains (7 to 503)
scan capture            pass, 6,481 of 6,481 captured bits, no mismatch
clock latency, skew     pass: means 344.6 to 363.0 ps at SS, the clk_a
                        select branch 363.0 ps in FUNC_LO; skew 75.8 ps at
                        SS (FUNC_HI), 71.8 ps in SHIFT and CAPTURE, 62.6 ps
                        at FF
SLVT share              pass, 11.8% of 48,351 cells
views: LEF, SDC         pass
views: timing models    miss: setup within 1.9 ps, hold at the outputs up
                        to 27.4 ps (SS) and 13.2 ps (FF) better in the
                        model, 3,756 checks over 5 ps
rate switch (netlist)   pass, without delays: 66 switches, shortest
                        pulse 500 ps, 38,719 columns in order, aligned
                        after 1 superframe
======================  ====================================================

The skew is wider than in r07 (61.9 ps) and leaves 4.2 ps to the limit at
SS. It comes from the new clock tree on the new placement, since neither
the tree settings nor the balance changed.

.. image:: images/r08_layout.png
   :width: 600

The picture shows the signed-off database after the ECO.
