.. ===========================================================================
.. r06_fixed_outline.rst    First pass on the fixed outline
.. ===========================================================================

==========================================
r06 First Pass on the Fixed Outline
==========================================

1 Purpose
=========

This run rebuilt the block from the floorplan on, on the 211.68 x 105.84 um
outline fixed at RTL freeze, with the changes made against the misses of
r05: pin slots clear of the straps, cells kept off the notch walls, delay
removed as well as added by the clock balance, hold repair with the kit's
delay cells, slew margin in the repair at global route, and an ECO in
rounds. It ran every stage at 10 threads from commit 989b1bb, with the ECO
script of the next commit, and the full ``signoff`` run on its ECO
database. It decided the notch obstruction of r07.

2 Stops Before the Full Pass
============================

Four attempts stopped before detailed routing. Each is listed below with
the tool's line and the change that followed.

=========  ===================================================  ===============================================
Stage      Tool's line                                          Cause and change
=========  ===================================================  ===============================================
grid       ``[ERROR FLW-0403] No place for mb_data[113] on M6   The even pin spacing of r05 put east pins on
           clear of the straps within 100 tracks``              M6 under the straps of the shorter edge, and
                                                                the new failure branch of the pin move stopped
                                                                the stage (review row P6). Pins now take slots
                                                                clear of the straps when they are placed
pins       ``[ERROR FLW-0302] No slot for mb_data[405] on the   A 0.100 um gap between pins of one layer rounds
           east edge: 52.560 um is past its end at 52.420 um``  up to three M6 tracks, and 290 M6 pins then
                                                                need 55.7 um. Pins of one layer are now two
                                                                tracks apart, as review row B4 counts them
placement  203 cells within 1.08 um of the notch walls          Global placement removed the wall blockages
           (own measurement on ``3_place.odb``)                 with the channel blockages. They are now put
                                                                back after it
placement  ``[ERROR DPL-0036] Detailed placement failed`` on    Blocking the walls before the first legalizing
           ``p4_data[390]``, then ``Placed in rows check        left a flop unplaced, and one blockage a wall
           failed (210)``                                       put taps and endcaps under it. The walls are
                                                                blocked row by row clear of the fixed cells,
                                                                after a first legalizing
=========  ===================================================  ===============================================

3 Results
=========

The placed block passed the floorplan check with 44,196 cells at 47.9% of
the L, and the grid stage moved no pin. The figures below compare it with
r05 stage by stage. Setup and hold are the flow's own figures at the end of
each stage, in ps.

==========================================  ===============  ===============
Figure                                      r05              r06
==========================================  ===============  ===============
Hold buffers inserted at the clock tree     2,503            1,048
``clk_a`` select branch at the tree stage   388.8 ps         362.9 ps
Setup after the tree, SS                    +103.6 (r06a)    +63.4
Setup and hold at global route              n/a              +11.9, +5.1
Slew misses after detailed routing          many, to 457 ps  19 pins, 326.6 ps
Setup and hold at the final stage           n/a              -15.8, -13.3
Router markers after the last pass          0                4
Setup and hold after the ECO                +25.5, +7.2      +13.6, +9.1
Slew misses after the ECO                   3                0
==========================================  ===============  ===============

The delay cells cut the hold buffers of the clock tree stage by 58%. The
clock balance took two delay buffers off the root of the ``clk_a`` select
branch. The final stage missed setup on the coarse rotator's amount
register (``g_coarse[0].coarse[324]``, -15.8 ps), which the ECO resized to
+13.6 ps, so no change of the RTL was needed.

The 19 slew misses after routing were the loads of one net, ``net2720``,
105 inputs behind a ``BUFx10`` from the placement repair. Its driver slew
was 82 ps and its far loads 300 to 327 ps. The ECO's repair found the net
and left it as it was, because the repair counts a routed net as having no
wire (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``). Its second round then stopped on ``[ERROR RSZ-0074] Failed to
build tree from global routes``. The ECO now splits such a net into groups
of nearby loads with a buffer each (``net2720: 105 loads split over 5
buffers``) and runs each round in a session of its own. With that, one
round left no slew or capacitance miss.

4 Routing at the Notch
======================

Detailed routing stopped at 4 markers after 64 passes, and the ECO's
reroute of the two nets did not change them. Each is a spacing miss between
a wire end and the notch obstruction, in the 0.27 um core margin along the
neck's west wall, where no cell stands since the keep-out.

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction: ... net:_05759_
           bbox = (105.7790, 79.3440) - (105.8400, 79.3680) on Layer M4
   violation type: Metal Spacing
           srcs: obstruction: ... net:_05686_
           bbox = (105.7710, 88.3200) - (105.8400, 88.3520) on Layer M6

The router uses the free margin as a vertical channel beside the wall, and
its stubs end against the obstruction. Keeping cells off the walls moved
the marker of r05 from M2 at a cell pin to M4 and M6 in the margin. Run r07
therefore extends the notch obstruction over the margin to 50 nm from the
core edge, where the rails and straps end.

5 Sign-off Run
==============

The full ``signoff`` run on the r06 ECO database was used to find every
other class of miss before r07. Its verdict was SIGNOFF FAIL. Every timing
check passed in all four modes, CAPTURE included (setup +13.6 ps at
FUNC_HI SS, hold +9.1 ps at FF, +10.4 ps in SHIFT and CAPTURE at SS), and
so did crossings, equivalence, LVS, IR drop (1.89%) and power (89.2 mW).
Sign-off's own routing check found no violation, because it does not count
the router's markers against the notch obstruction. It failed on three
things:

- ``rebuilt``: the committed views were still those of r05;
- ``electrical`` and ``routing``: the pending rows of r05 named misses that
  no longer occur, so they were removed;
- ``drc``: ``rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm'
  at (211.44, 3.23), (211.41, 3.23), (211.41, 0.54) and 3 more``. This is
  the miss that r07 shows again and r08 removes.

.. image:: images/r06_layout.png
   :width: 600

The picture shows the routed block after the ECO.
