.. ===========================================================================
.. r10_eco_irq_status.rst    Functional ECO of release 1.1
.. ===========================================================================

==========================================
r10 Functional ECO: IRQ_STATUS
==========================================

1 Purpose
=========

Release 1.1 adds the read-only register IRQ_STATUS at 0x04C (EVENTS AND
IRQ_EN in bits 5:0) to the signed-off block. The change is made as a
functional ECO on the routed database of release 1.0, and rtl/, tb/, the
constraints and the 1.0 flow stages are left as they are. The RTL and bench
changes are the patches in eco/, which make applies to a copy in
``build/eco_source``.

This run developed the ECO stage on the r09 database (build folder of r08,
whose database equals r09's) and signed it off with
``signoff/romblon_psf_1_1.toml``, with ``--record``. Every stage ran at 10
threads, as the 1.0 stages do.

2 Flow
======

The stages of the ECO are listed below.

==================  ==========  ================================================
Stage               Time (s)    Result
==================  ==========  ================================================
patched synthesis   about 240   44,323 cells (1.0: 44,317), 1.0 settings
register proof      80          8,278 points, 8,271 proven, 7 registers changed
ECO stage           541         174 gates copied, 88 removed, 14 hold buffers,
                                343 nets routed again, 0 router violations
GDS, picture        15          ECO cells marked in the picture below
views               about 280   LEF, 8 models, 8 early models, 8 SDC
==================  ==========  ================================================

The register proof (``flow/eco_registers.tcl``) reads the 1.0 and the
patched synthesis into Yosys with the kit's cell functions and pairs every
flip-flop output and SRAM pin by name. It found ``u_apb_regs.prdata[5:0]``
and ``u_apb_regs.unmapped_q``, which are the read data bits and the address
decode that IRQ_STATUS changes, and no other register, port or SRAM input.

The ECO stage (``flow/8_eco.tcl``) copies the fan-in cones of those seven
registers from the patched netlist into the routed database, back to 117
leaves (registers, SRAM outputs and the nets behind the APB input buffers).
It then connects the registers to the copies and removes the 88 gates of
the old cones that were left without loads, hold buffers among them. The
new cells start at the mean of the cells that they connect to, and only
they are legalized, with every other cell locked. The stage log gives:

.. code-block:: text

   [INFO FLW-0975] Changed cones: 174 gates, 117 leaves
   [INFO FLW-0977] Cells copied: 174, removed: 88
   [INFO FLW-0971] After the copy hold fast: worst -13.0 ps, total -25.6 ps
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0982] Cells after repair: 52120, resized: 0
   [INFO FLW-0979] Nets new or changed by the ECO: 343
   [INFO FLW-0981] Router violations after the last pass: 0
   [INFO FLW-0971] After ECO setup slow: worst 4.4 ps, total 0.0 ps
   [INFO FLW-0971] After ECO hold fast: worst 6.8 ps, total 0.0 ps

No new flip-flop was needed, since IRQ_STATUS is read through the existing
read data register, and no existing cell moved.

3 Diagnosis and Fixes
=====================

The first register proof matched every internal wire and gate of the two
netlists by name. Yosys names gates ``_1234_`` in each synthesis on its
own, so unrelated gates were paired, 975 proofs failed, and the run had
not ended after 15 minutes. Only flip-flop outputs and ports now keep
their names. That left 1,031 points unproven, of which 1,024 were fed by
SRAM read data, which the proof took as free in each netlist. SRAM outputs
are now shared inputs of both netlists and SRAM inputs are compared, and
the proof ends in 80 seconds with the seven registers.

The first ECO stage repaired setup and hold over the whole block with the
margins of the 1.0 ECO (5 ps and 10 ps). The released block has only 4.4 ps
of setup and 6.8 ps of hold slack at its worst paths, so the repair resized
a ``u_pad_insert`` cell and put 18 hold buffers on core paths and others
that the change does not touch. The stage now marks every net outside the
new cells dont_touch during repair and repairs only slew, capacitance and
hold, since the new paths end at ``pclk`` registers with over 4 ns of
setup slack. Marking the old instances dont_touch as well stopped the hold
repair (RSZ-3009, no loads to buffer in front of a locked register), so
only nets are marked. With that, the repair added 14 hold buffers on the
new paths and resized nothing.

The floorplan check failed its ``notch_walls`` item on the routed ECO
database, on 848 fill and decap cells that the final stages place along
the notch walls once the wall blockages are removed. The check now passes
over fill and decap cells as it does over taps, and the bad placed
database of ``tests/cases/floorplan_bad.tcl`` still fails on its register
against the wall.

4 Sign-off
==========

``signoff run signoff/romblon_psf_1_1.toml --record`` gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 140 s
           note: placement: frozen.except allows 88 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 82 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS romblon_psf-1.1: 31 passed; not applicable: antenna, levels, record

The frozen table keeps ports, pins, pin order, outline, clock tree and
placement of the 1.0 database, and each kept item had 0 changes. Its
figures were 188 cells added, 88 removed, 0 resized, 0 moved and 455 nets
rerouted. A comparison of the two DEF files gives the same 455: 188 new
nets, 88 removed and 179 whose wiring changed. Of those 179, 24 are
neighbours that the stage did not route again and the detailed router
moved while it cleared its violations, and none is a clock net. The goals
hold cells added to 1 to 250 and nets rerouted to 1 to 600.

The figures that moved against release 1.0 (r09, the same database as r08)
are given below.

=========================================  ===============  ===============
Figure                                     1.0 (r09)        1.1 (r10)
=========================================  ===============  ===============
Setup at SS, FUNC_HI                       +4.38 ps         +4.39 ps
Setup at SS, FUNC_LO                       +255.0 ps        +255.0 ps
Hold, worst of all modes (FF)              +6.8 ps          +6.8 ps
Clock skew at SS, FUNC_HI (own check)      75.8 ps          75.9 ps
Clock insertion, pclk at SS                345.7 ps         346.3 ps
IR drop, VDD and VSS                       1.59%, 2.08%     1.59%, 2.08%
Power, FUNC_HI workload                    89.475 mW        89.478 mW
Placed cells                               48,351           48,451
Cell area                                  6,247.0 um2      6,254.6 um2
Wire length                                383,061 um       383,866 um
=========================================  ===============  ===============

The setup and hold paths that bind are the same core and SRAM paths as in
1.0, and the new paths end at ``pclk`` registers, so the slacks moved by
less than 0.1 ps. The 100 extra cells and 805 um of wire add 7.6 um2 of
cell area and 3 uW of power. No clock net was routed again, but the
``pclk`` insertion delay rose by 0.6 ps and the skew by 0.1 ps, which fits
the coupling capacitance that the new wires add to the clock nets near
them in extraction. The drop on each rail is unchanged.

5 Own Checks
============

The own checks of release 1.0 ran on the ECO database with their results
listed below. The RTL rate switch and the four-state simulation were also
run on the patched copy of the RTL, with ``scripts/rate_switch.sh
build/eco_source/rtl`` and ``scripts/four_state.sh build/eco_source/rtl``.

======================  ====================================================
Check                   Result
======================  ====================================================
rate switch (1.1 RTL)   pass: 130 switches, shortest pulse 500 ps high and
                        low, 1,155,888 columns received in order of
                        1,157,311 sent, aligned after 1 superframe;
                        backlog back within 252.2 us and 136.1 us
four-state (1.1 RTL)    pass
floorplan               pass, after the fill fix above: 47.7% of the L
scan shift              pass, 6,481 of 6,481 flops in 16 chains (7 to 503)
scan capture            pass, 6,481 of 6,481 captured bits, no mismatch
clock latency, skew     pass: means 344.6 to 363.0 ps at SS, skew 75.9 ps
SLVT share              pass, 11.9% of 48,451 cells
views: LEF, SDC         pass
views: timing models    pass: setup and hold within 1.86 ps of flat timing
                        at every compared port, every mode and corner
rate switch (netlist)   pass, without delays: 66 switches, shortest
                        pulse 500 ps, 38,719 columns received in order of
                        39,467 sent, aligned after 1 superframe
======================  ====================================================

6 Not Checked
=============

The mutants of the patched copy drew one survivor in the control logic
that the 1.0 draw did not hold: ``request_sync != acknowledge_q`` stuck at
1 in the TAG_ERR_COUNT copy (``sync_count.sv`` line 41), which reloads the
held count on every ``clk_otn`` cycle. No test reaches a count that changes
during a copy in a way that the reads show. The bars are met (29 of 30 and
19 of 20). The rate switch on the netlist, the scan capture and the DRC
windows are limited as in 1.0.

.. image:: images/r10_eco_layout.png
   :width: 600

The picture shows the ECO database with the 188 added cells marked in
red, in the APB register area of the south leg.
