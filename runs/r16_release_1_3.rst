.. ===========================================================================
.. r16_release_1_3.rst    Release run of 1.3
.. ===========================================================================

==========================================
r16 Release Run of 1.3
==========================================

1 Purpose
=========

This run made release 1.3. Its RTL is that of r15 (the five mends of
release 1.2 faults, ``runs/r15_release_1_3_first.rst``) with a sixth mend,
found by the review of the changed plan (design review, row M6): a credit
dropped at the credit limit is no longer spent, so a limit of 0 taken at a
core reset sends no word and the count cannot wrap (commit d43cd01).

The flow stages ran with ``make eco views`` in a clean clone of d43cd01
with an empty build folder, at 10 threads for every stage, in 52 minutes.
Its views were committed (2d231c1), and on that commit the own checks ran
in the clone with ``make -k -j 4`` on the same database, beside a
``signoff --record`` run that passed and wrote ``runs/signoff.csv``
(3031bff). The ``signoff`` run with the release bars then ran on 3031bff.
The flow stages were found up to date by content at each step.

2 Flow
======

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
floorplan         50
placement         235
clock trees       282         1,210 hold buffers, setup +110.5 ps at SS
global route      659         266 and 121 hold buffers, setup +89.8 ps at SS
detail route      798         0 violations
final             128
ECO               533         237 of 398 hold cells taken out, 16 inserted
views             about 300   8 models, 8 early models, 8 SDC, LEF
================  ==========  ===============================================

.. code-block:: text

   [INFO FLW-0965] Hold cells taken out: 237 of 398 with 11 ps left
   [INFO FLW-0951] After ECO setup slow: worst 70.7 ps, total 0.0 ps
   [INFO FLW-0951] After ECO hold fast: worst 8.9 ps, total 0.0 ps

The LEF equals that of releases 1.2 and 1.3 (r15), so the outline, pins and
pin order are unchanged. Synthesis gave 44,417 cells, and the block has
46,864 placed standard cells, 440 of them spare cells.

3 Sign-off
==========

The ``signoff --record`` run gave SIGNOFF PASS with 29 checks passed and
lock, frozen, antenna, levels and record not applicable. The figures are
listed below beside those of release 1.2 (r13) and of r15.

=====================================  ============  ============  ============
Figure                                 1.2 (r13)     r15           1.3 (r16)
=====================================  ============  ============  ============
Setup, FUNC_HI at SS                   +37.0 ps      +37.8 ps      +70.7 ps
Setup, FUNC_LO at SS                   +248.2 ps     +233.7 ps     +248.6 ps
Setup, SHIFT and CAPTURE at SS         +885.9 ps     +885.4 ps     +887.9 ps
Hold, every mode at FF                 +7.9 ps       +9.3 ps       +8.9 ps
Hold, SHIFT and CAPTURE at SS          +13.7 ps      +14.5 ps      +17.0 ps
Clock slew at TT                       46.0 ps       55.3 ps       42.8 ps
Port skew, worst                       26.5 ps       40.9 ps       27.7 ps
Power, FUNC_HI workload at TT          84.56 mW      84.98 mW      84.74 mW
Static IR drop, VDD and VSS            1.63%, 2.14%  1.60%, 2.24%  1.63%, 2.22%
Placed standard cells                  46,719        47,165        46,864
Cell area                              6,023.7 um2   6,067.7 um2   6,036.9 um2
Wire length                            380.7 mm      376.7 mm      377.2 mm
Line and branch coverage               99.7%, 99.7%  99.7%, 99.7%  99.7%, 99.7%
Mutants caught                         29/30, 19/20  29/30, 19/20  29/30, 19/20
=====================================  ============  ============  ============

The power splits into 5.17 mW of clock tree, 12.65 mW of registers,
12.72 mW of combinational logic and 54.20 mW of the SRAM model, with
12.56 mW of switching and 1.13 mW of leakage. The release-bar run is
recorded in section 5.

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
clock latency              fail    skew 76.8 ps at SS against 72, 64.1 ps at FF
views                      pass    LEF, 8 SDC, 16 models within 1.52 ps of flat
SLVT share                 pass    16.5% of 46,864 cells
hold cells                 fail    1,580 in all against 1,450; 39 on scan inputs
leakage                    done    0.700 mW at SS, 0.101 mW at TT
=========================  ======  ===================================================

The two failures and the VSS drop of 2.22% against the block's 2.2% share
are listed in ``signoff/pending``. The skew runs from 315.8 ps at a leaf
of the free core buffer to 392.6 ps at the SRAM read clocks, and r15 missed
the same target at 77.7 ps with another late end (the north half of the
gearbox window group). Both come from a balance that judges arrivals at
placement parasitics and adds delay only to early groups (design review,
row R3). A balance on routed parasitics with a ceiling was not tried in
this release.

5 Release Bars
==============

``signoff run signoff/romblon_psf.toml --release`` on commit 3031bff, on the
same database, gave:

.. code-block:: text

   PASS  rebuilt      25 of 25 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS romblon_psf: 30 passed; not applicable: lock, frozen,
   antenna, levels

``lock`` had nothing to compare in the clean clone, which has no lock folder
beside it. The eleven faults are the five IRQ_STATUS faults and the six
faults of release 1.2, each planted back into the mended RTL. The own
checks of section 4 ran on 2d231c1 rather than inside ``make release``,
with the same database and views, and ``make ci`` passed 6 of 6 steps in
742 s on a clean clone of 6329a86.

6 Not Run or Not Met
====================

* Skew 76.8 ps against 72 ps, hold cells 1,580 against 1,450 and the VSS
  drop of 2.22% against the block share of 2.2%.
* ``make scan-cases`` was not run on r16 (it caught every case on r15).
* DRC ran on 49 of the 242 windows that ``signoff`` samples.
* The rate switch on the netlist and the scan capture run without delays.

.. figure:: images/r16_layout.png

   The routed block after the ECO, with the 44 spare cell groups in red.
