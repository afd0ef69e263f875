.. ===========================================================================
.. r11_release.rst    Release run of 1.1 from an empty build folder
.. ===========================================================================

==========================================
r11 Release Run of 1.1
==========================================

1 Purpose
=========

This run made release 1.1. It was ``make release`` on a clean checkout of
commit 5b7709d, from an empty build folder, at 10 threads for every flow
stage and 6 jobs for each ``signoff`` run. ``make release`` builds release
1.0 to its views, then runs the 1.0 sign-off with the release bars, the
1.1 ECO and views, the 1.1 sign-off with the release bars and the own
checks of both databases, four jobs at a time.

2 Flow
======

Release 1.0 repeated r09. The synthesized netlist, the placed DEF, and the
DEF and netlist of the final and ECO stages equal those of r08 and r09
byte for byte, and so do the committed text views. The ECO repeated r10:
its register list, cell list, DEF, netlist and picture equal r10's. Its
synthesized netlist differs from r10's only in the source paths that Yosys
writes into its attributes. The stage times are listed below.

================  ==========  ========================================
Stage             Time (s)    Result
================  ==========  ========================================
1.0 synthesis     58          44,317 cells
1.0 floorplan     53          as in r09
1.0 placement     264         as in r09
1.0 clock trees   282         as in r09
1.0 global route  541         no overflow
1.0 detail route  894         0 violations
1.0 final         116
1.0 ECO           883         setup +4.4 ps, hold +6.8 ps
1.0 views         305         8 models, 8 early models, 8 SDC, LEF
1.1 synthesis     about 200   44,323 cells
1.1 ECO stage     639         188 cells added, 88 removed, 0 router
                              violations
1.1 views         288         8 models, 8 early models, 8 SDC, LEF
================  ==========  ========================================

The flow took 57 minutes from the empty folder to the 1.0 views. The 1.0
sign-off run then took 20 minutes, and the 1.1 synthesis, register proof,
ECO stage and views 18 minutes beside it. The 1.1 sign-off run ended 36
minutes after the 1.0 views, and the rate switch on the 1.1 netlist ended
last, 100 minutes after the start. The machine was shared with a CI run
for the first 13 minutes.

3 Sign-off
==========

Both configurations passed with the release bars:

.. code-block:: text

   SIGNOFF PASS romblon_psf: 30 passed; not applicable: frozen, antenna,
   levels, faults
   SIGNOFF PASS romblon_psf-1.1: 32 passed; not applicable: antenna,
   levels

The record check held each configuration to its rows of
``runs/signoff.csv``, 1.0 to r08's and 1.1 to r10's, and passed on every
figure. The signoff/pending list was empty. The figures of 1.1 equal those
of r10 (``runs/r10_eco_irq_status.rst``), and the frozen check again found
188 cells added, 88 removed, none resized or moved, and 455 nets routed
again.

4 Own Checks
============

Every own check ran on both databases in the same run and passed. The
results of release 1.1 are listed below. Those of 1.0 equal r09's.

======================  ====================================================
Check                   Result on the 1.1 database
======================  ====================================================
rate switch (netlist)   pass, without delays: 66 switches, shortest
                        pulse 500 ps, 38,719 columns received in order of
                        39,467 sent, aligned after 1 superframe
floorplan               pass, 47.7% of the L
scan shift              pass, 6,481 of 6,481 flops in 16 chains (7 to 503)
scan capture            pass, 6,481 of 6,481 captured bits, no mismatch
clock latency, skew     pass: means 344.6 to 363.0 ps at SS, skew 75.9 ps
                        at SS (FUNC_HI)
SLVT share              pass, 11.9% of 48,451 cells
views: LEF, SDC         pass
views: timing models    pass: setup and hold within 1.86 ps of flat timing
                        at every compared port, every mode and corner
======================  ====================================================

The RTL rate switch and the four-state simulation of ``make signoff`` run
on the 1.0 RTL. On the patched 1.1 RTL they were run in r10.

5 Not Checked
=============

The limits of r09 and r10 stand: the netlist rate switch and the capture
simulation run without delays, DRC ran on 49 of the 242 windows that
``signoff`` samples, the skew margin is 4.1 ps, and one more mutant
survives in the 1.1 draw.

.. image:: images/r10_eco_layout.png
   :width: 600

The picture of r10, which r11 repeated, shows the 1.1 database with the
ECO's cells in red.
