.. ===========================================================================
.. r09_release.rst    Release run from an empty build folder
.. ===========================================================================

==========================================
r09 Release Run
==========================================

1 Purpose
=========

This run made release 1.0. It rebuilt the block from an empty build folder
on a clean checkout of commit b777dee with ``make release``, which is
``make signoff`` with the release bars of ``signoff`` (``--release``), at
10 threads for every flow stage and 6 jobs for ``signoff``. Against r08,
the commit adds the early timing models to the hand-off views and runs
the own checks side by side with the sign-off run. The flow scripts of the
stages are those of r08.

2 Flow
======

Every stage repeated r08. The synthesized netlist, the placed and clocked
databases, and the DEF and netlist of the final and ECO stages are equal to
those of r08 byte for byte. The routed databases differ from r08's in
about 1,000 bytes that the DEF does not show, the SPEF only in its date,
and the GDS only in its date records. The stages and their times are
listed below, with the machine shared with a CI run and a bench run.

================  ==========  ========================================
Stage             Time (s)    Result
================  ==========  ========================================
synthesis         about 70    44,317 cells
floorplan         57          pins, macros and grid as in r08
placement         334         44,258 cells
clock trees       347         as in r08
global route      727         no overflow
detailed route    1,185       0 violations
final             145         setup -18.9 ps, hold +0.7 ps
ECO               1,159       one round, restarted once in a new
                              session on pin access, as in r08;
                              setup +4.4 ps, hold +6.8 ps
views             392         8 models, 8 early models, 8 SDC, LEF
================  ==========  ========================================

The flow took 74 minutes from the empty folder to the views, and the
whole of ``make release`` 108 minutes. The own checks ran three at a time
beside the sign-off run, and the rate switch on the netlist ended last,
11 minutes after the sign-off run.

3 Sign-off
==========

The verdict, with the release bars, was:

.. code-block:: text

   SIGNOFF PASS romblon_psf: 30 passed; not applicable: frozen, antenna,
   levels, faults

The record check now had r08's figures to hold the run to, and passed on
all 17 of them. The signoff/pending list was empty. The run took 24
minutes at 6 jobs beside the own checks. Its figures equal those of r08,
as listed below.

=========================================  ===============
Figure                                     r09 (= r08)
=========================================  ===============
Setup at SS, FUNC_HI                       +4.4 ps
Setup at SS, FUNC_LO                       +255.0 ps
Hold, worst of all modes (FF)              +6.8 ps
Hold at SS, SHIFT and CAPTURE              +16.3 ps
Router violations                          0
Deck markers beyond the stock classes      0, on 49 of 242 windows
IR drop, VSS (the worse rail)              2.08%
Power, FUNC_HI workload                    89.5 mW
Cell area                                  6,247 um2
Die area                                   22,404 um2
=========================================  ===============

4 Own Checks
============

Every own check of ``make signoff`` ran on the r09 database in the same
run. The results are listed below.

======================  ====================================================
Check                   Result
======================  ====================================================
rate switch (RTL)       pass: 130 switches, shortest pulse 500 ps high and
                        low, 1,155,888 columns received in order of
                        1,157,311 sent, aligned after 1 superframe;
                        backlog back within 252.2 us (HI to LO) and 136.1
                        us (LO to HI)
four-state              pass
floorplan               pass
scan shift              pass, 6,481 of 6,481 flops in 16 chains (7 to 503)
scan capture            pass, 6,481 of 6,481 captured bits, no mismatch
clock latency, skew     pass: means 344.6 to 363.0 ps at SS, the clk_a
                        select branch 363.0 ps in FUNC_LO; skew 75.8 ps at
                        SS (FUNC_HI)
SLVT share              pass, 11.8% of 48,351 cells
views: LEF, SDC         pass
views: timing models    pass: setup and hold within 1.86 ps of flat timing
                        at every compared port, every mode and corner
rate switch (netlist)   pass, without delays: 66 switches, shortest
                        pulse 500 ps, 38,719 columns received in order of
                        39,467 sent, aligned after 1 superframe
======================  ====================================================

The timing models were the one miss of r08. A Liberty arc holds one
delay, and write_timing_model gives each output its latest clock-to-output
arrival, so hold at the outputs read up to 27.4 ps better from the models
than from flat timing. Each view session now also writes an early model,
whose clock-to-output tables are moved by the spread between flat late
and early arrival at each load, and the chip reads it with ``read_liberty
-min``. The model check read both and passed:

.. code-block:: text

   Mode     Corner Compared  Apart     Setup      Hold  Misses
   FUNC_HI  slow       1184     35     +0.72     -0.62       0
   SHIFT    slow         38   1185     +1.86     -1.54       0
   CAPTURE  fast       1218      3     +1.49     -1.48       0
   PASS: every model within 5.0 ps of flat timing at every compared port

The flat side of that check now takes a port whose net reaches no pin
(``paddr[0]`` and ``paddr[1]``) as untimed. OpenSTA gave those ports a
stale slack of -2,358 ps after other ports had been read, and INF when they
were read alone.

5 Not Checked
=============

The rate switch on the netlist and the capture simulation run without
delays. DRC ran on 49 of the 242 windows that ``signoff`` samples. The
skew margin of 4.2 ps and the scan input hold cells are unchanged from
r08.

.. image:: images/r09_layout.png
   :width: 600

The picture shows the released database after the ECO.
