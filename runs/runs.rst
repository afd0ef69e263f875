.. ===========================================================================
.. runs.rst    Table of the flow runs
.. ===========================================================================

=====================
Romblon-PSF Runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures at SS. WNS and TNS are setup
figures of the core clock (clk_a), with ideal clocks before the tree.

=====  ===================  ==============  ========  ======  ========  ==========  =====  ============
Run    Commit               Stage reached   WNS (ps)  TNS     Hold      Overflow    DRC    Cell area
=====  ===================  ==============  ========  ======  ========  ==========  =====  ============
r01    7c37f70              synthesis       n/a       n/a     n/a       n/a         n/a    5,210 um2
r02    3f9da79              placement       +58.4     0       not run   107,080     n/a    5,988 um2
r03    see record           placement       +52.2     0       not run   90,269      n/a    5,983 um2
r04    see record           placement       +127.2    0       not run   21,253      n/a    5,880 um2
r05a   see record           routed (trial)  -27.1     -77.9   -15.2     14          43     6,266 um2
r05    3ee5498              ECO, sign-off   +25.5     0       +7.2      0           1      6,282 um2
r06    989b1bb, a5b1324     ECO, sign-off   +13.6     0       +9.1      0           6      6,244 um2
r07    d622e9a              ECO, sign-off   +7.8      0       +5.4      0           6      6,246 um2
r08    ed91c39              ECO, sign-off   +4.4      0       +6.8      0           0      6,247 um2
r09    b777dee              release         +4.4      0       +6.8      0           0      6,247 um2
r10    ad3f17e              ECO 1.1         +4.4      0       +6.8      0           0      6,255 um2
r11    5b7709d              release 1.1     +4.4      0       +6.8      0           0      6,255 um2
r12    c487e27              ECO 1.2 (dev)   +37.0     0       +7.9      0           0      6,024 um2
r13    eddb0be              release 1.2     +37.0     0       +7.9      0           0      6,024 um2
r14    0c7ad76              release 1.2     +37.0     0       +7.9      0           0      6,024 um2
r15    97db84c, 2a6bf66     first layout    +37.8     0       +9.3      0           0      6,068 um2
r16    d43cd01, 3031bff     release 1.3     +70.7     0       +8.9      0           0      6,037 um2
r17    db155f5              ECO stopped     +58.4     0       -0.6      ECO route   n/a    not measured
r18    a55dc8e, f10712b     ECO, sign-off   +48.3     0       +10.1     see record  0      6,030 um2
r19    a4ca323, 095e913     release 1.4     +45.2     0       +10.0     0           0      6,054 um2
=====  ===================  ==============  ========  ======  ========  ==========  =====  ============

r01 compared the three settings of ``BOUNDARIES`` in synthesis and set it to
1. r02 placed the trial netlist on the designed floorplan and met timing, but
its global-route estimate overflows, so it did not go on to the clock tree.
r03 kept the SRAM channels clear during placement and showed that the rest of
the overflow needs a change of the plan or the RTL. r04 stacked the SRAMs in
columns, so the word's bits run along y from the macros to the neck, and cut
the overflow to a quarter. r05a was a trial pass to a routed database with
the routers cut short, which showed every class of sign-off miss. r05 is the
first full pass: clock trees, routing without overflow, an ECO on the routed
database, GDS and the full sign-off in every mode. From r05 on, WNS and hold
are sign-off's worst figures over the modes at SS and FF (hold), and DRC
counts sign-off's router and deck markers.

r06 rebuilt the block on the outline fixed at RTL freeze and cleared the
slew, clock insertion and notch-wall placement misses of r05, but left four
router markers in the core margin beside the notch. r07 obstructed that
margin, routed with no violation and passed every sign-off check but DRC,
where the last M5 strap pair at the east core edge breaks the M4 end
spacing at three east pins. From r06 on, DRC counts the deck's markers
beyond the stock classes.
r08 moved the M5 straps off the east edge, which cleared that DRC rule,
and its ECO restarted a round in a new session after the router lost a
pin's access point.

r09 is the release run. It rebuilt the block from an empty build folder on
a clean checkout with ``make release`` and repeated r08's database, with
the early timing models added to the views. The sign-off run with the
release bars and every own check passed.

r10 made release 1.1's functional ECO on the r09 database: a proof of
which registers the IRQ_STATUS patch changes, a copy of their fan-in cones
into the routed database, and an incremental route. Its sign-off passed
with a frozen table against release 1.0. No slack or clock figure moved by
more than 0.6 ps, and power by 3 uW.

r11 is the release run of 1.1. It rebuilt release 1.0 from an empty build
folder on a clean checkout with ``make release``, repeated r09's database
and r10's ECO, and both sign-off runs with the release bars and every own
check passed.

r13 is the release run of 1.2. It repeated r12 from an empty build folder
on a clean checkout, and its sign-off with the release bars passed. Of the
own checks, the scan input hold cells miss their target, and the leakage
check failed on a fault of its own that was then fixed and run again.

r14 repeated r13 on a commit with the fixed leakage check. Every own check
passed but the scan input hold cells.

r15 is the first layout of 1.3, the RTL with five faults of release 1.2
mended. Its sign-off with the release bars passed. It misses
three targets of release 1.2 that r13 met: the skew, the hold cells and the
block's share of the VSS drop. It meets the scan input hold cell target that
r13 missed.

r16 is the release run of 1.3, with a sixth mend (a credit dropped at the
limit is never spent). Its sign-off passed, and it misses the same three
release 1.2 targets as r15.

r17 rebuilt release 1.3 on another machine. Its global route stage gave
another result than in r16, and the ECO stopped on overflow in its
incremental global route. A trial of the stages by hand from its placed
database gave the SRAM read clocks a driver of their own and the ECO an
overflow-tolerant route and further rounds, which r18 then took.

r18 laid out the RTL of 1.3 with that flow from an empty build folder. It
meets the skew target and the block's VSS share, misses the hold cell
target, and its sign-off failed on the clock slew of one pin at TT, so it
is no release.

r19 is the release run of 1.4. The tree stage gives a clock sink more than
50 um from its driver a driver of its own, which cleared the clock slew
failure of r18 (45.19 ps at TT). Its sign-off with the release bars passed,
it meets the skew and VSS share targets, and it misses the hold cell target
by more than r16 did.
