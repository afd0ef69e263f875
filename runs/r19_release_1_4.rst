.. ===========================================================================
.. r19_release_1_4.rst    Release 1.4: a far clock sink on a driver of its own
.. ===========================================================================

=========================================================
r19 Release 1.4: a Far Clock Sink on a Driver of Its Own
=========================================================

1 Purpose
=========

The layout of r18 failed ``signoff`` on the clock slew of one pin at TT,
60.88 ps against 60 ps, at ``u_core_control.u_rate_ack_sync.stage_q[0]``
in every mode. This run found the cause, changed the tree stage (commit
a4ca323) and laid out the RTL of release 1.3 again from an empty build
folder in a clean clone, at 10 threads for every stage. Its ``signoff``
runs, with ``--record`` on a4ca323 and with ``--release`` on 095e913, make
it release 1.4. The RTL is that of release 1.3.

2 Cause
=======

The clone first ran synthesis to placement and the tree stage of the flow
of r18 (commit 02fec14). Its tree stage gave r18's figures (setup
+91.7 ps, 1,179 hold cells, 498 clock tree cells). In its database the
flop hangs on ``clkbuf_leaf_12_clock_core_free_clk``, a leaf buffer of the
free core tree below the level-2 buffer ``clkbuf_2_3_0_clock_core_free_clk``,
78 um (Manhattan) from the leaf buffer, at the east end of the block beside
its data input. The other 19 sinks of that leaf lie around the buffer.
Over every clock sink, the next longest distance to a driver is 42 um:

.. code-block:: text

   78.2 um  u_core_control.u_rate_ack_sync.stage_q[0]     clkbuf_leaf_12_clock_core_free_clk
   41.6 um  u_gearbox.prefetch[169]                       clkbuf_leaf_25_u_gearbox.prefetch_clk
   41.5 um  u_pad_insert.g_fine[0].segment[247]           clkbuf_leaf_0_u_pad_insert.g_fine[0].fine_clk
   over 40 um: 4, over 50 um: 1

The leaf balance adds delay only ahead of early leaves and does not look at
the wire to one sink, so nothing shortened it.

3 Trials at the Tree Stage
==========================

Three ways to drive the far sink were run through the tree stage and read
at placement parasitics at SS, without derates, as the balance reads them.
Every other sink arrived from 331.2 to 379.7 ps in each trial.

=====================================  ===========  ===========  ==========
Far sink driven by                     Flop (ps)    Input of     Kept
                                                    the buffer
=====================================  ===========  ===========  ==========
BUFx4 beside the flop                  400.2        368.8        no
BUFx4 halfway along the wire           422.4        382.3        no
BUFx12 beside the leaf buffer, on      358.4        313.3        yes
the leaf buffer's input net
=====================================  ===========  ===========  ==========

A buffer near the flop sees the slow edge of the whole wire at its input
and made the flop the latest sink of the block by 21 to 43 ps. The kept
way moves the sink onto a driver of its own beside the old one, so that
the long wire carries no other load. At placement parasitics its slew at
SS reads 50.0 ps. The stage applies it to every sink more than 50 um from
its driver (``clock_sink_reach`` in ``flow/settings_cts.tcl``); in this
layout that is the one flop. Its other figures equal those of r18.

4 Flow
======

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
placement         284         floorplan and placement stages, after
                              synthesis, of 02fec14, whose inputs a4ca323
                              leaves unchanged
clock trees       349         1 far sink, 1,179 hold buffers, setup +91.7 ps
global route      710         489 hold buffers, setup +59.4 ps at SS
detail route      951         0 violations
final             97          setup +45.2 ps, hold -3.7 ps at FF
ECO               1,314       three rounds, hold at FF 6.5, 6.3 and 10.0 ps
================  ==========  ===============================================

The stage times are those that the flow printed. The tree stage ran three
times in the clone, for the trials of section 3, and the kept version was
then committed as a4ca323. Its stamp matched on the commit, so no stage
ran again. The ECO's rounds ran one after another, each at its first
attempt. Round 1 took 233 of 382 hold cells out and its repair to the
10 ps margin found 344 endpoints under it. Rounds 2 and 3 repaired 11 and
1 endpoints.

5 Sign-off
==========

``make signoff RECORD=--record`` on a4ca323, with the views that ``make
views-update`` had just written into the clone's ``views/``, gave SIGNOFF PASS,
and wrote ``runs/signoff.csv``. The clock check read:

.. code-block:: text

   PASS  clocks       32 of 32 items passed
         slew/FUNC_HI/TT: 45.19 ps (at most 60),
         u_superframe_assembler.p4_data[361]$_DFF_P_/CLK; 0 of 6508 pins over

``make release`` on 095e913, with the views and the record committed, is
given in section 7. The figures that the chip sees are listed below beside
those of release 1.3 and of r18.

=====================================  ============  ============  ============
Figure                                 1.3 (r16)     r18           1.4 (r19)
=====================================  ============  ============  ============
Setup, FUNC_HI at SS                   +70.7 ps      +48.3 ps      +45.2 ps
Setup, FUNC_LO at SS                   +248.6 ps     not read      +246.6 ps
Hold, worst of every mode and corner   +8.9 ps       +10.1 ps      +10.0 ps
Clock slew at TT                       42.8 ps       60.88 ps      45.19 ps
Static IR drop, VDD and VSS            1.63%, 2.22%  1.57%, 2.09%  1.57%, 2.10%
Power, FUNC_HI workload at TT          84.74 mW      84.62 mW      84.70 mW
Placed standard cells                  46,864        46,792        47,041
Cell area                              6,036.9 um2   6,029.6 um2   6,053.8 um2
Wire length                            377.2 mm      376.3 mm      377.1 mm
=====================================  ============  ============  ============

The bench, gate-level runs (24 of 24), faults (11 of 11), mutants (29 of
30 and 19 of 20, the survivors of r16 and r18), routing, DRC on the 49
sampled windows, LVS, equivalence, crossings, rebuilt views and goals
passed.

6 Own Checks
============

Each ran in the ``make signoff`` of section 5.

=========================  ======  ===================================================
Check                      Result  Figures
=========================  ======  ===================================================
floorplan, placed          pass    16 of 16 chains of 405 to 406 flops, 4 latches
floorplan, routed          pass    the same, 440 spare cells
scan shift                 pass    6,488 flops, 4 latches
scan capture               pass    6,488 bits compared, 0 mismatches
rate switch, RTL           pass    130 switches
rate switch, netlist       pass    66 switches, 32,139 of 32,883 columns
four-state                 pass    no control output unknown after reset
BOUNDARIES                 pass    KMIN 512, 256 and 176 at 1, 2 and 3; the fault
                                   case fails at 2 and 3
clock latency              pass    skew 58.5 ps at SS (SHIFT), 40.1 ps at FF
views                      pass    LEF, 8 SDC, 16 models within 1.89 ps of flat
SLVT share                 pass    16.4% of 47,041 cells
hold cells                 fail    1,784 in all against 1,450; 41 on scan inputs
leakage                    done    0.701 mW at SS, 0.101 mW at TT
=========================  ======  ===================================================

The skew runs from 313.5 ps at the early end of ``clk_a`` in FUNC_HI to
376.2 ps in SHIFT. The LEF equals that of release 1.3.

Hold cells by class: 925 on ingress inputs, 423 on SRAM inputs, 41 on scan
inputs and 395 others. The tree stage inserted 1,179 and global routing
489. The ECO took 233 out and its three rounds put 349 in, found by
comparing the hold cell names of ``6_final.odb`` and ``7_eco.odb``, while
the repair logs of the rounds reported 39, 11 and 1 inserted. In round 1
the worst endpoint, ``u_pad_insert.g_fine[0].segment[150]/SI``, stayed at
+5.36 ps for about 250 of its 350 iterations, while the log's buffer
count rose to 145 and fell back twice. Why the log's count differs
from the database was not found.

7 Release
=========

``make release`` ran in the same clone on 095e913, which commits the views
and the record of section 5. Every stage was found up to date. The
``signoff`` run with the release bars gave:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS romblon_psf: 30 passed; not applicable: lock, frozen, antenna, levels

The own checks repeated the figures of section 6, and the target failed on
the hold cell check alone (1,784 against 1,450), which ``signoff/pending``
lists. The record check compares the run with ``runs/signoff.csv`` and
passed, so a run of ``make signoff`` on this commit is held to r19's
figures.

Commit 41a10d6, after this run, shortened the comment above the far
sink rule in ``flow/4_cts.tcl`` and changed no command. Since the stamps
hash the content of a stage's inputs, ``make eco views`` on 6bba14a ran the
tree stage again on a copy of r19's build folder (262 s). Its database
equals r19's in content, so every later stage was found up to date.

8 Not Run or Not Met
====================

* Hold cells 1,784 against the target of 1,450 (pending row
  ``hold_cells``), more than r16 (1,580) and r18 (1,537), with the ECO's
  hold recovery putting more cells back than it took out.
* The far sink rule was judged at placement parasitics; its routed slew is
  not reported apart from sign-off's worst pin.
* ``make scan-cases`` was not run.

.. figure:: images/r19_layout.png

   The routed block after the ECO of r19, with the 44 spare cell groups in
   red.
