.. ===========================================================================
.. r05_first_full_pass.rst    Clock trees, routing, GDS and sign-off
.. ===========================================================================

==========================================
r05 First Full Pass to GDS and Sign-off
==========================================

1 Purpose
=========

This run took the placed block of r04 through the clock trees, global and
detailed routing, fill, the GDS and an ECO on the routed database, and ran
the full ``signoff`` command with the project's own checks on the result. A
trial pass (r05a) came first, with the routers cut short, to find every
class of sign-off miss early. Its findings changed the flow, the power grid
and the pin placement before the recorded pass (r05). The recorded pass ran
every stage at 10 threads.

2 Trial Pass r05a
=================

r05a ran ``make final ROUTE_ROUNDS=5 ROUTE_KEEP_CONGESTION=1
DETAIL_ROUTE_LAST_PASS=3`` on the r04 placement, with scan chains ordered by
clock gate. Global routing left an overflow of 14 after five rip-up rounds,
where the three-round estimate of r04 had given 21,253; the router's extra
iterations after the third round remove most of it. With 15 rounds the
overflow was 0. Detailed routing went from 15,333 violations after the first
pass to 1,979, 1,510 and 55 after the next three, in 20 minutes. The full
``signoff`` run on a copy of that database took 31 minutes with 4 cores.

The run failed nine checks. Each is listed below with its cause and the
change that followed.

==============  ==================================================  ==============================================
Check           Miss in r05a                                        Cause and change
==============  ==================================================  ==============================================
crossings       482 crossings with no entry; with entries, chain    No crossing schemes were listed yet, so they
                1 ended on ``u_lo_request_sync.stage_q[0]``         were written. The chain rule looked for a flop
                                                                    straight at D, but in this library an inverter
                                                                    lies between, so it now looks through inverters
                                                                    and buffers, in the flow and in the floorplan
                                                                    check
structure       ``paddr[1:0]`` unread                               Registers are whole words. Listed with reason
ir              VSS 3.06% (21.4 mV) at the south edge under the     The block draws 90 mW, not the 40 mW of the
                SRAM columns                                        estimate. M7 straps every 8.1 um, not 16.2 um
drc, routing,   M5 and M7 spacing at ``scan_in[6]`` and             South pins lay under straps that end 20 nm
lvs             ``scan_out[1]``; 13 shorts and 43 markers in all    from them. Pins now move clear of the straps
                                                                    after the grid. The other shorts were left by
                                                                    the three-pass detailed route
electrical      181 slew misses at SS, mostly scan enables;         Repair ran on placement parasitics in the
                ``scan_in[7]`` and ``scan_in[8]`` unbuffered        trial. Scan inputs get a port buffer in the
                                                                    clock tree stage
slack           setup -27.1 ps at FUNC_HI SS, hold -15.2 ps in      Repair on placement parasitics; the recorded
                SHIFT (``scan_in[8]``)                              pass repairs on global-route parasitics in
                                                                    rounds and ends with the ECO
record          no ``runs/signoff.csv``                             Written with ``--record``
==============  ==================================================  ==============================================

The checks lock, placement, grid, size, design, equiv, rtl, power, macros,
parasitics, corners, coverage, bench, gatesim, exceptions, clocks,
constrained, sdc, mutants and goals passed in r05a. DRC ran on 49 of the
242 windows of the die, as the command samples them.

3 Recorded Pass r05
===================

r05 rebuilt the block from the floorplan with the changes above, ran the
stages with ``make final`` and ``make eco``, and then ``make signoff
RECORD=--record``, which found every stage up to date. The stages and their
results are given below, with timing from the flow's own reports at the two
corners.

===========  ========  ===============================================================
Stage        Time (s)  Result
===========  ========  ===============================================================
placement    435       44,503 cells, 46.1% of the L, setup clk_a +108.8 ps with ideal
                       clocks, 16 chains, none ending on a synchronizer
4_cts        416       setup +67.6 ps at SS, hold -3.7 ps at FF, 2,503 hold buffers,
                       16 scan port buffers, 11.7% SLVT
5_1          558       overflow 0, one repair round: setup +29.9 ps, hold +4.1 ps at
                       FF, 809 hold buffers
5_2          1,356     15,863 violations after the first pass, 0 after 33 passes
6_final      162       setup +26.4 ps, hold -4.2 ps at SS and -2.1 ps at FF, 126 slew
                       misses at SS, mostly on the P4 registers' scan inputs
7_eco        1,676     88 slew buffers and 341 hold buffers, 805 nets rerouted: setup
                       +25.5 ps, hold +11.2 ps at SS and +7.2 ps at FF, 3 slew misses,
                       one M2 marker
===========  ========  ===============================================================

The ECO's detailed route left one M2 spacing marker, reported four times, on
``net8473``. ``repair_design`` had driven that net from a buffer placed
against the neck's west wall, at (107.08, 80.73) um, to the south leg, and
the router's M2 wire reaches x = 108.00 um, 13 nm from the notch
obstruction. Routing the net once more from its guides gave the same wire.

Two changes to the ECO were tried against the last misses, a 10% slew
margin in its repair and a 1.08 um keep-off of new cells along the notch
walls. With both, the ECO's detailed route stopped on a pin without an
access point (DRT-1231), on the D pins of two flops that the ECO had not
touched. Rerouting the named net let the route finish, but with 98 markers
that did not fall over 64 passes. Padding the new cells by one site did not
help either. The two changes were taken out, and which of them caused the
stop was not separated.

4 Sign-off
==========

``make signoff RECORD=--record`` ran the full ``signoff`` command on the ECO
database and then the own checks, in 29 minutes with every database built.
The verdict was SIGNOFF FAIL: 26 checks passed and two failed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The run
wrote ``runs/signoff.csv``. The checks that bear on the layout are listed
below.

============  =======  ==============================================================
Check         Result   Figure
============  =======  ==============================================================
slack         pass     setup +25.5 ps (FUNC_HI, SS), +297.1 ps (FUNC_LO, SS); hold
                       +7.2 ps (FF), +11.2 ps (SHIFT, SS)
clocks        pass     27 of 27 items; port skew at most 19.8 ps (clk_a, SS)
electrical    fail     3 slews over 0.32 ns at SS in every mode, worst 0.350 ns
routing       fail     one M2 spacing marker on net8473; no open or short
drc           pass     no marker beyond the 15 stock classes, on 49 of 242 windows
lvs           pass     metal and vias traced to the cell pins; no device extracted
ir            pass     1.72% on VDD, 1.95% on VSS at 90.0 mW
power         pass     90.0 mW, of which 54.2 mW the SRAM model and 9.9 mW clock
crossings     pass     17 of 17 items
equiv, rtl    pass     compared with scan_en and test_mode at 0
gatesim       pass     24 of 24 runs on the synthesized and the final netlist
placement     pass     49,979 cells, 6,282 um2, worst tap distance 12.4 um
============  =======  ==============================================================

The own checks gave the results below.

==================  =======  ==========================================================
Check               Result   Figure
==================  =======  ==========================================================
rate switch         pass     shortest core clock pulse 500 ps, 654 columns in order
four-state          pass     no control output unknown after reset
floorplan           pass     16 chains, none ending on a synchronizer first stage
scan shift          pass     6,481 of 6,481 scan flops shifted through 16 chains
clock latency       fail     388.5 ps at the 9 clk_a sinks in FUNC_LO; skew 77.3 ps
SLVT share          pass     11.5% of 49,979 cells
==================  =======  ==========================================================

The clock insertion delays at SS, from ``make clock-latency`` on the ECO
database with its own parasitics, are given below.

========  =========  =====  =========  ==========
Mode      Clock      Sinks  Mean (ps)  Skew (ps)
========  =========  =====  =========  ==========
FUNC_HI   clk_a      5,547  332.1      76.4
FUNC_HI   clk_otn    657    349.1
FUNC_HI   pclk       300    346.4
FUNC_LO   clk_b      5,547  332.4      76.0
FUNC_LO   clk_a      9      388.5
SHIFT     scan_clk   6,513  339.1      77.3
========  =========  =====  =========  ==========

The skew is taken over every sink of the mode. The 9 clk_a sinks in FUNC_LO
are the select branch of the core clock multiplexer. They were already late
on placement parasitics (388.8 ps after the tree, from the tree stage's
summary), behind a chain of 14 delay buffers that the tree balance had put
ahead of the branch and legalizing had spread.

5 Worst Path
============

The worst setup path at FUNC_HI, SS runs from the coarse rotator's shift
amount to a coarse register. The amount register drives three buffer
levels with 41, 47 and 34 loads before the select logic.

::

   0.3641 ^ u_pad_insert.g_coarse[1].amount[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4925 v u_pad_insert.g_coarse[1].amount[9]$_DFF_P_/QN
   0.5847 v place3544/Y (BUFx5_ASAP7_75t_L)     fanout 41
   0.6543 v place3531/Y (BUFx5_ASAP7_75t_L)     fanout 47
   0.8313 v place3530/Y (BUFx2_ASAP7_75t_L)     fanout 34
   1.2502 v u_pad_insert.g_coarse[1].coarse[322]$_DFF_P_/D
   1.2757   data required time
   0.0255   slack (MET)

6 Routing and Layout
====================

Global routing ended with no overflow, so there is no congestion map for
this run. The usage of the routing layers after global routing is given
below.

=====  =========  ==========  ==========
Layer  Resource   Demand      Usage
=====  =========  ==========  ==========
M2     381,007    163,239     42.8%
M3     521,989    188,167     36.1%
M4     403,271    139,041     34.5%
M5     409,296    80,689      19.7%
M6     283,723    67,312      23.7%
M7     272,412    14,632      5.4%
=====  =========  ==========  ==========

The 8.1 um M7 pitch took 23,030 of the 295,442 M7 resources that r05a had.
The signal wire after the ECO is 385,585 um, with 523,006 vias, and M7
carries 9,546 um of it.

.. image:: images/r05_layout.png
   :width: 800

The picture shows the cells, the SRAM columns and the M7 wiring of the ECO
database. It is generated by ``flow/layout_image.py`` in ``make eco`` and
reduced to 800 pixels and 32 colours with ImageMagick's ``convert``.

7 Open
======

The three slews, the M2 marker and the clk_a branch in FUNC_LO are listed in
``signoff/pending``. The power figure rests on the kit's SRAM model, whose
internal power is far above the 1.5 mW of each SRAM that the budget assumes,
so power and IR drop are pessimistic estimates. DRC ran on the 49 windows
that ``signoff`` drew. The worst setup path suggests duplicating the coarse
rotator's amount register, which is an RTL change after freeze and needs
this report as its reason. The hand-off views were built once from the ECO
database (``make views``), and nothing was checked against them.
