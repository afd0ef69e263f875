.. ===========================================================================
.. r13_release_1_2.rst    Release run of 1.2 from an empty build folder
.. ===========================================================================

==========================================
r13 Release Run of 1.2
==========================================

1 Purpose
=========

This run made release 1.2. It was ``make release`` on a clean checkout of
commit eddb0be, whose flow, constraints and views are those of run r12,
with ``build/`` an empty folder. Every flow stage ran at 10 threads, and
``make release`` then ran the ``signoff`` run with the release bars beside
the own checks, four at a time. The run took 152 minutes on a machine whose
cores were slower than those of r12, so each stage took longer (global
routing 1,262 s against 578 s, detailed routing 1,764 s against 938 s).

2 Result
========

The run repeated r12. The ECO stage read the same figures as in r12, the
global route stage inserted the same 413 and 79 hold buffers, the routed
picture is byte-equal to that of r12, and the ``signoff`` checks
``rebuilt`` and ``record`` passed against the committed views and
``runs/signoff.csv`` of r12:

.. code-block:: text

   [INFO FLW-0965] Hold cells taken out: 311 of 498 with 11 ps left
   [INFO FLW-0951] After ECO setup slow: worst 37.0 ps, total 0.0 ps
   [INFO FLW-0951] After ECO hold fast: worst 7.9 ps, total 0.0 ps
   PASS  rebuilt      25 of 25 items passed, 41 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 104 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=44323 die_area_um2=22404 cell_area_um2=6023.7
   power_mw=84.557 setup_slack_ns=0.037011 hold_slack_ns=0.007936
   SIGNOFF PASS romblon_psf: 30 passed; not applicable: lock, frozen,
   antenna, levels

``lock`` had nothing to compare in the clean checkout, which has no lock
folder beside it. In the working checkout ``signoff lock`` passes.

The sign-off figures of the release are listed below.

=====================================  ==========================================
Figure                                 r13
=====================================  ==========================================
Setup, FUNC_HI at SS                   +37.0 ps
Setup, FUNC_LO at SS                   +248.2 ps
Setup, SHIFT and CAPTURE at SS         +885.9 ps
Hold, every mode at FF                 +7.9 ps
Hold, SHIFT and CAPTURE at SS          +13.7 ps
Clock slew at TT                       46.0 ps (limit 60 ps)
Port skew, worst                       26.5 ps, CAPTURE at SS (limit 500 ps)
Power, FUNC_HI workload at TT          84.56 mW, of which SRAM model 54.19 mW
Static IR drop                         1.63% on VDD, 2.14% on VSS
Placed cells                           46,719
Cell area                              6,023.7 um2
Wire length                            380,749 um
Line and branch coverage               99.7% and 99.7%
Mutants caught                         29 of 30, 19 of 20 in control
=====================================  ==========================================

The power of the FUNC_HI workload at the sign-off power corner (TT) is
split as below, from the ``signoff`` power report. Release 1.1 drew
89.48 mW in r11. Its split by group and its standard-cell leakage at SS
were not measured again, because no 1.1 database was built in this run.

=================================  ==========
Part                               r13 (mW)
=================================  ==========
Clock tree                         5.16
Registers                          12.61
Combinational logic                12.60
SRAM macros (model, with 1.5 mW    54.19
each added by sign-off)
Total                              84.56
Of the total, switching            12.56
Of the total, leakage              1.12
=================================  ==========

The wire length is 380.7 mm. The standard-cell leakage is 0.615 mW at SS
and 0.087 mW at TT (leakage check, section 3).

``signoff``'s own ``clock_skew_ns`` figure reads 78.3 ps. It has no limit,
and ``signoff help timing`` does not define it. The skew of specification
section 11.1, over the sinks of one mode, is measured by the clock latency
check below.

3 Own Checks
============

The own checks of ``make release`` gave the results below.

=========================  ======  ===================================================
Check                      Result  Figures
=========================  ======  ===================================================
floorplan, placed          pass    16 of 16 chains of 405 to 406 flops, 4 latches
floorplan, routed          pass    the same, 440 spare cells
scan shift                 pass    6,481 of 6,481 flops, 4 latches, 5 roots
scan capture               pass    6,481 bits compared, 0 mismatches
rate switch, RTL           pass    130 switches, 1,155,888 of 1,157,311 columns
rate switch, netlist       pass    66 switches, 38,719 of 39,467 columns
four-state                 pass    STATUS read 00000001 at 139.2 ns
clock latency              pass    skew 49.7 ps at SS, 58.5 ps at FF (FUNC_LO)
views                      pass    LEF, 8 SDC, 16 models within 2.32 ps of flat
SLVT share                 pass    12.8% of 46,719 cells
hold cells                 fail    1,446 in all, 55 on scan inputs against 50
leakage                    fail    the check could not read FUNC_HI.sdc
=========================  ======  ===================================================

The hold cell count is the listed miss ``hold_cells_scan``. The leakage
check failed at both corners:

.. code-block:: text

   MISS slow: LEAKAGE FAIL: cannot read constraints/FUNC_HI.sdc: Error:
   FUNC_HI.sdc, 14 at_mean_arrival: clk_otn reaches every register
   inverted; use mean_clock_arrival

The check read the kit's sequential views as they stand, in which the
condition on the clock gate's falling GCLK arc stops every rising edge
through a gate that FUNC_HI holds open. It now reads them with that
condition taken off, as the other checks do (commit 4f6c87b). Run again by
hand on the r13 database it gave 0.615 mW at SS and 0.087 mW at TT for
the 46,719 standard cells, SRAM macros apart, and its three bad cases
still fail.

4 Checks Run After the Release
==============================

These ran by hand on the r13 databases, after ``make release``:

* The hold cell check with its new shift step table (commit ab318fb) gave
  the same 55 scan hold cells: 8 at ``scan_in`` chain heads, 2 within one
  leaf, 41 between leaves of one clock gate group or ungated root (scan_clk
  skew at FF up to 11.3 ps) and 4 between groups (up to 28.4 ps). Its three
  bad copies failed as they must.
* ``make scan-cases``, with copies of ``3_place.odb`` and ``7_eco.odb``:
  the five shift cases and ``scan_capture_clock`` were caught.
  ``scan_capture_enable`` was not caught, because the flop whose scan enable
  it moves to ``test_mode`` sits behind a clock gate that stays closed in
  the pattern. The target stops there, so ``scan_capture_enable_ungated``
  ran alone and was caught with 64 mismatches.
* ``scripts/compare_views.py`` against ``views/1.1``, on the committed views,
  which ``rebuilt`` found equal to those of r13. The functional views pass
  with ``--moved scan_in,scan_out``. Their moved arcs and largest changes
  are in the integration notes, section 11.3.
* ``make spare-places`` wrote the place table of the 44 spare groups.

5 Not Run or Not Met
====================

* Hold cells on scan inputs: 55 against 50, listed in ``signoff/pending``.
* ``scan_capture_enable`` is a bad case that the capture check misses.
* DRC ran on 49 of the 242 windows that ``signoff`` samples.
* While ``signoff`` was running, a ``make scan-cases`` pointed at this run's
  build folder found the stamps of the first stages unequal, because they
  hash the paths of their inputs, and rewrote ``2_1_floorplan.odb`` to
  ``2_4_power.odb`` from the same scripts. It was stopped before global
  placement wrote anything. ``3_place.odb`` and every later database,
  the views and the GDS are those of the run. No check of ``make release``
  reads the four early databases, so the verdict stands, but those four
  files of the folder are not the run's own.

.. figure:: images/r13_layout.png

   The routed block after the ECO, with the 44 spare cell groups in red.
