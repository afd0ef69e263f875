.. ===========================================================================
.. r14_release_1_2_repeat.rst    Second release run of 1.2
.. ===========================================================================

==========================================
r14 Second Release Run of 1.2
==========================================

1 Purpose
=========

This run repeated the release run r13 on commit 0c7ad76, which adds the
fixed leakage check and the shift step table of the hold cell check to the
flow and views of r13. It was ``make release`` on a clean checkout with
``build/`` an empty folder, at 10 threads, and nothing else used its build
folder. It took 125 minutes.

2 Result
========

The run repeated r13: the ECO stage read setup +37.0 ps and hold +7.9 ps,
the routed picture is byte-equal to that of r13, and ``rebuilt`` and
``record`` passed against the committed views and ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      25 of 25 items passed, 39 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=44323 die_area_um2=22404 cell_area_um2=6023.7
   power_mw=84.557 setup_slack_ns=0.037011 hold_slack_ns=0.007936
   SIGNOFF PASS romblon_psf: 30 passed; not applicable: lock, frozen,
   antenna, levels

Every own check of ``make release`` passed but the hold cell count:

.. code-block:: text

   LEAKAGE DONE: standard cells 0.615 mW at SS, 0.087 mW at TT, SRAM macros apart
   Step            Cells   Skew ps  Rule
   chain end           8      13.8  one end is a scan_in* or scan_out* port
   same leaf           2       3.5  both clock pins on one clock net
   same group         41      11.3  two leaf nets in one group
   between groups      4      28.4  two groups below one root
   between roots       0         -  two clock roots
   FAIL scan input hold cells 55, limit 50
   HOLD CELLS FAIL: 55 scan input hold cells, limit 50

The stage times (s) were: floorplan 82, placement 443, clock trees 511,
global route 955, detail route 1,528, final 205, ECO 1,175.

3 Not Run or Not Met
====================

* Hold cells on scan inputs: 55 against 50, the listed miss
  ``hold_cells_scan``.
* ``lock`` had nothing to compare in the clean checkout, which has no lock
  folder beside it.
* The scan bad cases, the views comparison and the spare place table were
  not run again. They ran on r13, whose databases this run repeated.

.. figure:: images/r14_layout.png

   The routed block after the ECO, with the 44 spare cell groups in red.
