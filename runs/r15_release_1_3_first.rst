.. ===========================================================================
.. r15_release_1_3_first.rst    First layout and sign-off of the mended RTL
.. ===========================================================================

==========================================
r15 First Layout of the Mended RTL
==========================================

1 Purpose
=========

This run made the first layout of release 1.3, the RTL of release 1.2 with
five faults mended (commit 97db84c). A sixth fault, found afterwards by the
review of the changed plan, was mended in d43cd01 and laid out in r16,
which is the release run. The five mends of this run are:

* The core takes its credit limit from CREDIT_MAX only during a core reset,
  so a limit raised while the core is stopped can no longer leave a rate
  switch waiting for credits that the matcher never granted.
* BUF_START resets to 32 words. At 64, a switch from the running level with
  the slowest acknowledge that specification section 6.2 allows dropped 5
  (FUNC_LO to FUNC_HI) and 10 (FUNC_HI to FUNC_LO) columns in the bench.
* UNDERFLOW and CREDIT_OVF cross into ``pclk`` by request and acknowledge
  and wait in the core until ``pclk`` takes them. The toggle synchronizer
  lost two pulses within one ``pclk`` period.
* The fill level leaves out the word read on the same edge, so the first
  superframe no longer starts one word before BUF_START.
* SWITCH_DONE is set after the release of ``presetn`` also when the switch
  that ``presetn`` requested ended while it was low.

The flow, constraints and settings are those of release 1.2. The flow
stages ran with ``make eco views`` in a clean clone of 97db84c with an
empty build folder, at 10 threads for every stage. The clone was then moved
on to commit 2a6bf66, which adds the new tests, the committed views of this
run, the renewed ``runs/signoff.csv`` and the documents, and ``make release``
found every flow stage and view up to date by content and ran the
``signoff`` run with the release bars beside the own checks, four at a
time. Before it, a ``signoff --record`` run on the same database, which
also passed, wrote ``runs/signoff.csv``.

2 Flow
======

The stage times and the main results are listed below. The machine was
otherwise idle but for the bench work of the same session.

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
floorplan         47
placement         265
clock trees       321         1,344 hold buffers, setup +106.2 ps at SS
global route      486         335 hold buffers, setup +32.7 ps at SS
detail route      894         0 violations
final             129
ECO               602         168 of 279 hold cells taken out, 336 inserted,
                              0 router violations
views             301         8 models, 8 early models, 8 SDC, LEF
================  ==========  ===============================================

.. code-block:: text

   [INFO FLW-0965] Hold cells taken out: 168 of 279 with 11 ps left
   [INFO FLW-0951] After ECO setup slow: worst 37.8 ps, total 0.0 ps
   [INFO FLW-0951] After ECO hold fast: worst 9.3 ps, total 0.0 ps

The LEF equals that of release 1.2, so the outline, the pins and their
order are unchanged. Synthesis gave 44,346 cells (44,323 in r13), and the
placed block has 47,165 standard cells, 440 of them spare cells.

3 Sign-off
==========

``make release`` gave:

.. code-block:: text

   PASS  rebuilt      25 of 25 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS romblon_psf: 30 passed; not applicable: lock, frozen,
   antenna, levels

``lock`` had nothing to compare in the clean clone, which has no lock folder
beside it. The ten faults are the five IRQ_STATUS faults and the five faults
of release 1.2, each planted back into the mended RTL as a patch of
``tests/cases/``, and the bench fails on each. The figures are listed below
beside those of release 1.2 (r13).

=====================================  ======================  ======================
Figure                                 1.2 (r13)               1.3 (r15)
=====================================  ======================  ======================
Setup, FUNC_HI at SS                   +37.0 ps                +37.8 ps
Setup, FUNC_LO at SS                   +248.2 ps               +233.7 ps
Setup, SHIFT and CAPTURE at SS         +885.9 ps               +885.4 ps
Hold, every mode at FF                 +7.9 ps                 +9.3 ps
Hold, SHIFT and CAPTURE at SS          +13.7 ps                +14.5 ps
Clock slew at TT                       46.0 ps                 55.3 ps (limit 60 ps)
Port skew, worst                       26.5 ps                 40.9 ps, SHIFT at FF
                                                               (limit 500 ps)
Power, FUNC_HI workload at TT          84.56 mW                84.98 mW
Static IR drop, VDD and VSS            1.63%, 2.14%            1.60%, 2.24%
Placed standard cells                  46,719                  47,165
Cell area                              6,023.7 um2             6,067.7 um2
Wire length                            380.7 mm                376.7 mm
Line and branch coverage               99.7%, 99.7%            99.7%, 99.7%
Mutants caught                         29 of 30, 19 of 20      29 of 30, 19 of 20
=====================================  ======================  ======================

The power splits into 5.16 mW of clock tree, 12.64 mW of registers,
12.97 mW of combinational logic and 54.21 mW of the SRAM model, with
12.58 mW of switching and 1.15 mW of leakage. The VSS drop of 2.24% lies
above the block's 2.2% share of specification section 12.8, at the SRAM
clock buffer of ``u_sram_1``. ``signoff`` holds the drop at the locked 3%
and passes it, and the miss is listed in ``signoff/pending``.

4 Own Checks
============

The own checks of ``make release`` gave the results below.

=========================  ======  ===================================================
Check                      Result  Figures
=========================  ======  ===================================================
floorplan, placed          pass    16 of 16 chains of 405 to 406 flops, 4 latches
floorplan, routed          pass    the same, 440 spare cells
scan shift                 pass    6,488 of 6,488 flops, 4 latches
scan capture               pass    6,488 bits compared, 0 mismatches
rate switch, RTL           pass    130 switches, 1,144,357 of 1,145,760 columns
rate switch, netlist       pass    66 switches, 32,139 of 32,883 columns
four-state                 pass    STATUS read 00000001 at 139.2 ns
clock latency              fail    skew 77.7 ps at SS against 72, 63.2 ps at FF
views                      pass    LEF, 8 SDC, 16 models within 2.57 ps of flat
SLVT share                 pass    19.6% of 47,165 cells
hold cells                 fail    1,847 in all against 1,450; 49 on scan inputs
leakage                    done    0.778 mW at SS, 0.114 mW at TT
=========================  ======  ===================================================

The columns of the rate switch runs that were sent but not received are
those still in flight when each run ends. The two failures are listed misses
of the release 1.2 targets, ``clock_skew`` and ``hold_cells`` in
``signoff/pending``. The scan input hold cells meet their target of 50 for
the first time, without a change of the chain order, so this follows the new
placement.

5 Skew and Hold Cells
=====================

The skew runs from 311.7 ps at a ``u_rate_match`` leaf of the free core
buffer to 389.3 ps at the north leaves of the ``u_gearbox.high_clk`` group,
the 512 window flops behind ``u_gate_high``. That group alone spreads from
332.2 to 389.3 ps once routed. With the placement parasitics of the tree
stage, which the balance uses, it spread from 336.7 to 359.3 ps, so
routing slowed its north half by about 30 ps more than the rest:

.. code-block:: text

   Group (FUNC_HI, SS)        Sinks   Mean    Min     Max    (ps)
   u_gearbox.high_clk, tree     512   347.9   336.7   359.3
   u_gearbox.high_clk, routed   512   360.0   332.2   389.3
   u_gearbox.low_clk, routed    512   343.9   339.2   349.3

The balance adds delay only ahead of early groups and leaves, and it
judges them at placement parasitics, so nothing brought the late half
back (design review row R3). The hold repair then buffers the paths into
those flops, and the tree stage alone inserted 1,344 hold buffers, against
about 1,000 in r12. The fix needs a balance on routed or global-route
parasitics with a ceiling as well as a floor. It was not tried in this
release.

6 Checks Run After the Release
==============================

* ``make scan-cases`` on copies of ``3_place.odb`` and ``7_eco.odb``: every
  shift case and all three capture cases were caught, among them
  ``scan_capture_enable``, which r13 missed.
* ``make spare-places SPARE_RUN=r15`` wrote the place table of the 44 spare
  groups for the integration notes.
* ``scripts/compare_views.py`` against ``views/1.2``, on the committed
  views. Its largest changes are in the integration notes, section 12.2.
  No arc of a scan port moved to another clock.

7 Not Run or Not Met
====================

* Skew 77.7 ps against 72 ps, hold cells 1,847 against 1,450 and the VSS
  drop of 2.24% against the block share of 2.2%, listed in
  ``signoff/pending``.
* DRC ran on 49 of the 242 windows that ``signoff`` samples.
* The rate switch on the netlist and the scan capture run without delays.

.. figure:: images/r15_layout.png

   The routed block after the ECO, with the 44 spare cell groups in red.
