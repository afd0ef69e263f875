.. ===========================================================================
.. r18_read_clock_driver.rst    Layout with the SRAM read clock driver
.. ===========================================================================

==========================================
r18 Layout with the SRAM Read Clock Driver
==========================================

1 Purpose
=========

This run laid out the RTL of release 1.3 with the flow of commit a55dc8e:
the SRAM read clocks on a driver of their own, the ECO routed through
overflow and repeated while hold at FF is under 7 ps (``runs/r17_rebuild_and_read_clocks.rst``).
``make eco views`` ran in a clean clone with an empty build folder, at 10
threads for every stage. It was meant as the release run of a release
1.4, and its ``signoff`` run failed, so it is no release.

2 Flow
======

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
clock trees       344         1,179 hold buffers, setup +91.7 ps at SS
global route      623         451 and 75 hold buffers, setup +59.2 ps at SS
detail route      935         0 violations
final             140         setup +48.3 ps, hold -0.2 ps at FF
ECO               2,327       333 of 552 hold cells out, 151 + 13 + 1 in,
                              three rounds, stopped (see below)
================  ==========  ===============================================

Round 1 stopped twice on a pin without access point (FLW-0958) and passed
at its third attempt. The rounds then read:

.. code-block:: text

   [INFO FLW-0951] After ECO round 1 hold fast: worst 4.0 ps, total 0.0 ps
   [INFO FLW-0951] After ECO round 2 hold fast: worst 6.6 ps, total 0.0 ps
   [INFO FLW-0951] After ECO round 3 hold fast: worst 10.0 ps, total 0.0 ps

Each session then started the next one with ``exec`` and waited for it. The
five sessions held up to 12 GB each, and the kernel killed an idle one:

.. code-block:: text

   Out of memory: Killed process 15124 (openroad.bin) anon-rss:10719816kB
   [ERROR FLW-0964] ECO round 1, attempt 2, failed

Round 3 had saved ``7_eco.odb``, its DEF, netlist and SPEF and written its
reports, but the stage failed and wrote no stamp. Commit f10712b runs the
sessions in turn from ``flow/7_eco.sh``, with the same settings passed from
one session to the next. The files of round 3 were copied into a second
clone of f10712b beside the stages up to ``6_final`` of this run, a stamp
for ``7_eco.odb`` was written there by hand, and ``make signoff
RECORD=--record`` built the GDS, the picture and the views and ran the
``signoff`` run and the own checks on that database. The clean clone ran
the ECO again with f10712b at the same time, in 2,969 s, and then the
views. Its ``7_eco.def`` and ``7_eco.v`` are byte-equal to those of round 3,
its SPEF differs only in the date line, and its 25 text views equal those
of the copied database. The results below are those of the copied
database.

3 Sign-off
==========

``signoff --record`` gave SIGNOFF FAIL with 28 checks passed and clocks
failed:

.. code-block:: text

   FAIL  clocks       28 of 32 items passed
           fail slew/FUNC_HI/TT: 60.88 ps (at most 60),
           u_core_control.u_rate_ack_sync.stage_q[0]$_DFF_P_/CLK; 1 of 6508 pins over

The same pin fails in the other three modes. The flop hangs on
``clkbuf_leaf_12_clock_core_free_clk``, a leaf buffer below the level-2
buffer ``clkbuf_2_3_0_clock_core_free_clk`` of the free core tree, 78 um
from it, as the tree database of the same flow rebuilt in r19 shows
(``runs/r19_release_1_4.rst``, section 2). The leaf balance adds delay only
ahead of early leaves, so nothing shortened its long wire. The figures that passed
are listed below beside those of release 1.3.

=====================================  ============  ============
Figure                                 1.3 (r16)     r18
=====================================  ============  ============
Setup, FUNC_HI at SS                   +70.7 ps      +48.3 ps
Hold, worst of every mode and corner   +8.9 ps       +10.1 ps
Static IR drop, VDD and VSS            1.63%, 2.22%  1.57%, 2.09%
Power, FUNC_HI workload at TT          84.74 mW      84.62 mW
Placed standard cells                  46,864        46,792
Cell area                              6,036.9 um2   6,029.6 um2
Wire length                            377.2 mm      376.3 mm
=====================================  ============  ============

The bench, gate-level runs, faults (11 of 11), mutants (29 of 30 and 19 of
20, the same survivors), routing, DRC on the 49 sampled windows, LVS,
equivalence, crossings and goals passed. The record was written to the
clone's ``runs/signoff.csv`` and is not committed, because r18 is no
release.

4 Own Checks
============

=========================  ======  ===================================================
Check                      Result  Figures
=========================  ======  ===================================================
floorplan, placed          pass    16 of 16 chains of 405 to 406 flops, 4 latches
floorplan, routed          pass    the same, 440 spare cells
scan shift                 pass    6,488 flops, 4 latches
scan capture               pass    6,488 bits compared, 0 mismatches
rate switch, RTL           pass    130 switches, 1,144,357 of 1,145,760 columns
rate switch, netlist       pass    66 switches, 32,139 of 32,883 columns
four-state                 pass    no control output unknown after reset
clock latency              pass    skew 61.1 ps at SS (FUNC_HI), 38.7 ps at FF
views                      pass    LEF, 8 SDC, 16 models within 1.90 ps of flat
SLVT share                 pass    16.5% of 46,792 cells
hold cells                 fail    1,537 in all against 1,450; 48 on scan inputs
leakage                    done    0.701 mW at SS, 0.101 mW at TT
=========================  ======  ===================================================

The skew runs from 308.9 ps at a ``u_core_control`` leaf of the free core
tree to 370.0 ps at the ``clk_b`` select branch in FUNC_HI, and the read
clocks arrive at 322.4 to 328.6 ps. The LEF equals that of release 1.3.

5 Not Run or Not Met
====================

* The clock slew of one pin fails ``signoff``. The fix, a driver of its
  own for a sink far from its driver, was made in r19.
* Hold cells 1,537 against 1,450. The ingress hold at global routing
  (section 3 of the r17 record) is not explained.
* ``make scan-cases`` and the release bars were not run.

.. figure:: images/r18_layout.png

   The routed block after the ECO of r18, with the 44 spare cell groups in
   red.
