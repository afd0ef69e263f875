.. ===========================================================================
.. interface.rst    Romblon-PSF ports, registers and protocols
.. ===========================================================================

=====================================
Romblon-PSF Interface Sheet
=====================================

1 Block
=======

Romblon-PSF is one frame builder slice of the probabilistic-shaping
transmitter. It takes 512-bit client columns from the OTN framer on
``clk_otn`` at its west edge, and sends 512-bit superframe words to the
matcher bank at the east edge of its south leg, on the core clock and under
credit flow control. It is configured over APB on ``pclk``. The outline is an
L in a 211.68 x 105.84 um bounding box, whose north-east quarter (x from
105.84 to 211.68 um, y from 52.92 to 105.84 um) is left free for the slice's
FEC encoder.

Section numbers cited below are those of the block specification,
Romblon-PSF Frame Builder Slice, unless they are named as sections of this
sheet.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below with their edge, clock and external delay. The
external delay counts from the mean clock arrival at the block's registers.
"core" is ``clk_a`` in FUNC_HI and ``clk_b`` in FUNC_LO, and
``mb_rate_sel`` names which one drives the egress port.

=============  ===  =====  ======  ========  ==============================  =====================================
Port           Dir  Width  Edge    Clock     External delay                  Function
=============  ===  =====  ======  ========  ==============================  =====================================
otn_valid      in   1      west    clk_otn   500 ps                          column valid
otn_data       in   512    west    clk_otn   500 ps                          client column, bit 0 first
otn_tag        in   8      west    clk_otn   500 ps                          column sequence number modulo 256
mb_valid       out  1      east    core      400 ps FUNC_HI, 512 ps FUNC_LO  one cycle per word sent
mb_data        out  512    east    core      400 ps FUNC_HI, 512 ps FUNC_LO  egress word, bit 0 first
mb_start       out  64     east    core      400 ps FUNC_HI, 512 ps FUNC_LO  block-start mask
mb_rate_sel    out  1      east    core      400 ps FUNC_HI, 512 ps FUNC_LO  egress clock, 0 ``clk_a``, 1 ``clk_b``
mb_credit      in   1      east    core      450 ps FUNC_HI, 576 ps FUNC_LO  one credit per cycle while high
mb_rate_ack    in   1      east    core      450 ps FUNC_HI, 576 ps FUNC_LO  matcher's copy of ``mb_rate_sel``
psel           in   1      south   pclk      2.0 ns                          APB select
penable        in   1      south   pclk      2.0 ns                          APB enable
pwrite         in   1      south   pclk      2.0 ns                          APB write
paddr          in   12     south   pclk      2.0 ns                          APB byte address
pwdata         in   32     south   pclk      2.0 ns                          APB write data
prdata         out  32     south   pclk      2.0 ns                          APB read data
pready         out  1      south   pclk      2.0 ns                          APB ready
pslverr        out  1      south   pclk      2.0 ns                          APB error
irq            out  1      south   pclk      2.0 ns                          interrupt, active high level
clk_a          in   1      south                                             full-rate core clock, 1.0 GHz
clk_b          in   1      south                                             reduced-baud core clock, 781.25 MHz
clk_otn        in   1      south                                             framer clock, 900 MHz
pclk           in   1      south                                             APB clock, 200 MHz
scan_clk       in   1      south                                             scan shift clock, 100 MHz
rst_core_n     in   1      south   async                                     core reset, active low
rst_otn_n      in   1      south   async                                     ingress reset, active low
presetn        in   1      south   async                                     APB reset, active low
test_mode      in   1      south   static                                    test mode
scan_en        in   1      south   scan_clk  2.0 ns                          scan shift enable
scan_in        in   16     south   scan_clk  2.0 ns                          scan chain inputs
scan_out       out  16     south   scan_clk  2.0 ns                          scan chain outputs
=============  ===  =====  ======  ========  ==============================  =====================================

The minimum external delay is 0 on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF. The scan ports are timed
against ``scan_clk`` in SHIFT and CAPTURE (section 10.3 of this sheet).

2.2 Pin order
-------------

The pins of each edge are placed in the order given below. The abstract (LEF)
and the pin table of section 10.1 of this sheet hold their exact positions. No
pin lies on the north edge or on the two edges of the notch.

=====================  =====  ========  ==================================================
Edge                   Pins   Layers    Order
=====================  =====  ========  ==================================================
West, 105.84 um        521    M4, M6    south to north: ``otn_valid``, ``otn_tag[0]`` to
                                        ``otn_tag[7]``, then the ``otn_data`` bits in the
                                        order of the SRAM write-data pins that they
                                        reach, from the south up
East of the south      580    M4, M6    south to north: for each byte j, ``mb_data[8j]``
leg, 52.92 um                           to ``mb_data[8j+7]`` and ``mb_start[j]``, with
                                        ``mb_valid``, ``mb_credit``, ``mb_rate_sel`` and
                                        ``mb_rate_ack`` between bytes 31 and 32
South, 211.68 um       124    M5, M7    west to east: ``scan_in[i]`` and ``scan_out[i]``
                                        for i from 0 to 15, ``test_mode``, ``scan_en``,
                                        then the clocks and resets on a 1 um step around
                                        x = 97.84 um (``rst_otn_n``, ``clk_otn``,
                                        ``scan_clk``, ``clk_a``, ``clk_b``,
                                        ``rst_core_n``, ``pclk``, ``presetn``), then
                                        ``psel``, ``penable``, ``pwrite``, ``pready``,
                                        ``pslverr``, ``irq`` and, for each bit in
                                        ascending order, ``paddr``, ``pwdata`` and
                                        ``prdata``
=====================  =====  ========  ==================================================

Layers alternate from pin to pin within each group, starting with the first
one named. Each pin lies on the first track of its layer, at or after its
evenly spaced position, that is two tracks from the previous pin of that
layer and 0.100 um clear of the supply straps of that layer. The order is
therefore exact within each layer. Next to a strap a pin can move up to
about 1.5 um and pass pins of the other layer, so the order across the two
layers is the one in the pin table.

3 Clocks
========

Insertion delay is the mean arrival at the block's sinks at SS (0.63 V,
100 C). Its target is 350 ps from each clock port, with a tolerance of 35 ps,
and the chip balances the framer's and the matcher's clocks against it. The
measured values come with the timing models. The clocks are listed below.

==========  =========  ===================  =====================  ===================
Clock       Period     Setup uncertainty    Insertion delay from   Modes
==========  =========  ===================  =====================  ===================
clk_a       1.000 ns   30.0 ps              port, through the mux  FUNC_HI, FUNC_LO
clk_b       1.280 ns   38.4 ps              port, through the mux  FUNC_HI, FUNC_LO
clk_otn     1.111 ns   33.3 ps              port                   FUNC_HI, FUNC_LO
pclk        5.000 ns   150 ps               port                   FUNC_HI, FUNC_LO
scan_clk    10.000 ns  300 ps               port                   SHIFT, CAPTURE
==========  =========  ===================  =====================  ===================

Hold uncertainty is 10 ps for every clock, and each clock is taken to have a
50% duty cycle. ``clk_a`` and ``clk_b`` are exclusive behind the multiplexer,
and both must run while a rate switch is in progress, because the multiplexer
closes the old side on the old clock and opens the new side on the new one.
``clk_a`` and ``clk_b`` must both run while ``rst_core_n`` is low, in the
reset at power-up and after test mode too. ``clk_otn`` and ``pclk`` are
asynchronous to the core and to each other.

The modes are set by ``test_mode`` and ``scan_en``, as given below.

==========  =========  =======  =========================================
Mode        test_mode  scan_en  Clocks
==========  =========  =======  =========================================
FUNC_HI     0          0        core on ``clk_a``, ``clk_otn``, ``pclk``
FUNC_LO     0          0        core on ``clk_b``, ``clk_otn``, ``pclk``
SHIFT       1          1        ``scan_clk`` on every domain
CAPTURE     1          0        ``scan_clk`` on every domain
==========  =========  =======  =========================================

The measured insertion delays are given in section 10.2 of this sheet, and
the scan protocol in its section 10.4.

4 APB
=====

4.1 Access timing
-----------------

Every access takes two ``pclk`` cycles, a setup phase (``psel`` = 1,
``penable`` = 0) followed by an access phase (``psel`` = 1, ``penable`` = 1)
in which the block drives ``pready`` high. A write takes effect on the
``pclk`` edge that ends the access phase. ``prdata`` and ``pslverr`` are
valid in the access phase. A write followed by a read is shown below, one
``pclk`` cycle per row.

=====  ====  =======  ======  =====  =======  ===============================
Cycle  psel  penable  pwrite  paddr  pready   Result
=====  ====  =======  ======  =====  =======  ===============================
1      1     0        1       A      x        setup
2      1     1        1       A      1        register A written at the end
3      1     0        0       B      x        setup
4      1     1        0       B      1        ``prdata`` holds register B
=====  ====  =======  ======  =====  =======  ===============================

``pready`` is 0 while the APB logic is in reset, so an access started then
waits until the reset ends. An access whose access phase meets ``presetn``
waits, and completes after the release; a write then takes effect. An access
to an address that is not in the map below completes with ``pslverr`` high,
reads 0 and changes nothing. In release 1.0 this includes 0x04C. From release
1.1, 0x04C holds IRQ_STATUS and 0x050 is the lowest unmapped offset. A CTRL
write that breaks a programming rule (section 4.3) completes with ``pslverr``
high, leaves CTRL unchanged and sets PROG_ERR.

4.2 Register map
----------------

Every field of the register map of release 1.1 is given below. Release 1.0
has the same map without IRQ_STATUS. Registers are 32 bits wide, and bits not
listed are reserved and read 0. The meaning of each field is that of
sections 4.2 and 4.5, and the programming rules are those of section 4.3.

=======  ==============  =======  ============  ======  =============
Offset   Register        Bits     Field         Access  Reset
=======  ==============  =======  ============  ======  =============
0x000    CTRL            0        RUN           RW      0
0x000    CTRL            1        RATE_SEL      RW      0
0x004    STATUS          0        RUNNING       RO      core
0x004    STATUS          1        ACTIVE_SEL    RO      core
0x004    STATUS          2        SWITCHING     RO      core
0x008    EVENTS          0        TAG_ERR       W1C     0
0x008    EVENTS          1        OVERFLOW      W1C     0
0x008    EVENTS          2        UNDERFLOW     W1C     0
0x008    EVENTS          3        CREDIT_OVF    W1C     0
0x008    EVENTS          4        PROG_ERR      W1C     0
0x008    EVENTS          5        SWITCH_DONE   W1C     0
0x00C    IRQ_EN          5:0      one per       RW      0
                                  event
0x010    ALIGN_LO        31:0     ALIGN[31:0]   RW      0x2828_5AA5
0x014    ALIGN_HI        31:0     ALIGN[63:32]  RW      0xF6F6_F628
0x018    BUF_START       7:0      words         RW      32
0x01C    CREDIT_MAX      4:0      credits       RW      16
0x020    HI_BLOCK        11:0     k             RW      2,048
0x024    HI_BLOCKS       9:0      M             RW      25
0x028    HI_PAD          10:0     PAD_BASE      RW      360
0x028    HI_PAD          25:16    PAD_REM       RW      16
0x02C    HI_RATE_ID      7:0      rate ID       RW      0xC4
0x030    LO_BLOCK        11:0     k             RW      520
0x034    LO_BLOCKS       9:0      M             RW      64
0x038    LO_PAD          10:0     PAD_BASE      RW      108
0x038    LO_PAD          25:16    PAD_REM       RW      18
0x03C    LO_RATE_ID      7:0      rate ID       RW      0xC3
0x040    TAG_ERR_COUNT   15:0     count         RO      0
0x044    OVF_COUNT       15:0     count         RO      0
0x048    SF_COUNT        15:0     count         RO      0
0x04C    IRQ_STATUS      0        TAG_ERR       RO      0
0x04C    IRQ_STATUS      1        OVERFLOW      RO      0
0x04C    IRQ_STATUS      2        UNDERFLOW     RO      0
0x04C    IRQ_STATUS      3        CREDIT_OVF    RO      0
0x04C    IRQ_STATUS      4        PROG_ERR      RO      0
0x04C    IRQ_STATUS      5        SWITCH_DONE   RO      0
=======  ==============  =======  ============  ======  =============

STATUS has no reset value of its own ("core" above). It reads the state of
the core through synchronizers, which is 0 after the power-up reset, while
after a ``presetn`` alone it can read 1 in every field as the core finishes
its superframe and switches to FUNC_HI (section 8 of this sheet).

The alignment word is sent with ALIGN[0] first. The profile registers,
ALIGN_LO, ALIGN_HI and BUF_START are read by the core when it starts and when
it begins a rate switch, so software changes them only while the core is
stopped, or after SWITCH_DONE for the profile that a switch selects. While
the core runs, software may write the other mode's profile before it requests
a switch. CREDIT_MAX is taken by the core only while ``rst_core_n`` is low
(section 6.2 of this sheet), and the CTRL check of section 4.3 tests the
register as it stands.

4.3 Events, interrupt, counters and latencies
---------------------------------------------

A write of 1 to an EVENTS bit clears it, and a write of 0 leaves it.
``irq`` is high while any event is set with its IRQ_EN bit. The counters
are kept in the domain where they count (``clk_otn`` for TAG_ERR_COUNT and
OVF_COUNT, the core for SF_COUNT), wrap modulo 65,536, and reach their
register within 24 ``pclk`` cycles of their last change. TAG_ERR and
OVERFLOW are set when a new copy differs from the previous one, and the first
copy after ``presetn`` only loads the register.

Several UNDERFLOW or CREDIT_OVF events that come between two handshakes of
their crossing set the bit once. The latencies between the registers and the
core are given below. A CTRL write counts from the ``pclk`` edge that ends its
access phase, and "core" cycles are those of the selected core clock. Each
figure includes the path bound of every crossing on the way, up to 1.0 ns
each (section 9.5).

==========================================  ==========================================  ==========================
From                                        To                                          Within
==========================================  ==========================================  ==========================
CTRL write with RUN 1, outside a switch     core waits for the start level              4 core cycles and 1.0 ns
                                            (section 5.2)
CTRL write with RUN 1, start level met      first word sampled by the matcher           13 core cycles and 1.0 ns
and a credit held
CTRL write with RUN 0 or a new RATE_SEL     core takes the stop or the switch request   3 core cycles and 1.0 ns
Core edge on which the matcher samples      STATUS.RUNNING reads 0                      2 ``pclk`` cycles and
the last word                                                                           1.0 ns
Change of ACTIVE_SEL in the core (step 7    STATUS.ACTIVE_SEL and SWITCHING             2 ``pclk`` cycles and
of section 7.1 of this sheet)                                                           1.0 ns
Change of ACTIVE_SEL in the core            EVENTS.SWITCH_DONE set                      3 ``pclk`` cycles and
                                                                                        1.0 ns
Core edge that samples a dropped credit,    EVENTS.CREDIT_OVF or UNDERFLOW set          6 ``pclk`` cycles, 5 core
or that ends the first cycle of a stall                                                 cycles and 3.0 ns
                                                                                        (39.4 ns)
Change of a count                           its register                                24 ``pclk`` cycles
Event set                                   ``irq`` (with its enable)                   1 ``pclk`` cycle
==========================================  ==========================================  ==========================

RUN and RATE_SEL each pass a two-flop synchronizer into the core, which takes
a stop or a switch request on the next edge and a RUN rise one edge later. A
start then takes one core cycle for the level check and eight through the
pipeline to the matcher. STATUS passes a two-flop synchronizer into ``pclk``,
and SWITCH_DONE is set on the next edge. UNDERFLOW and CREDIT_OVF take 2 core
cycles from the credit or stall to their pending flag in the core. A pending
flag that just missed a handshake then waits for that handshake's acknowledge
to reach ``pclk`` (3 ``pclk`` cycles), for the next request to reach the core
(3 core cycles) and for its own acknowledge to return (3 ``pclk`` cycles),
three crossings in all. A RUN rise written during a switch acts at step 7 of
section 7.1 of this sheet. The 24 ``pclk`` cycles of a count copy already
cover the bounds of its crossings.

4.4 Interrupt status
--------------------

In release 1.1, each bit 5:0 of IRQ_STATUS reads as the EVENTS bit of the
same position AND its IRQ_EN bit, and bits 31:6 read 0. A write to it
completes with ``pslverr`` low and changes no register. ``irq`` is the
registered OR of the same six terms, so it rises on the ``pclk`` edge after
the edge that sets an enabled event, and falls on the edge after the one that
clears or disables the last of them.

A read completes with the register as it stood in the ``pclk`` cycle before
the one in which the access completes, which without wait states is the
setup phase. In the write and read example of the access timing above, a read
of IRQ_STATUS in cycles 3 and 4 returns its value in cycle 3, after the write
to register A has taken effect. An event set on the edge that ends cycle 3,
or later, is returned by the next read.

5 Ingress
=========

A column is taken on each rising edge of ``clk_otn`` with ``otn_valid``
high, once the buffer is out of reset. There is no back pressure. A column
that finds 128 words in the buffer is dropped and counted in OVF_COUNT.
Every column taken, written or dropped, has its ``otn_tag`` checked against
the previous tag plus 1 (modulo 256), except the first column after a buffer
reset. A mismatch is counted in TAG_ERR_COUNT, and the column is still
written. Columns can arrive while RUN is 0 and wait in the buffer.

A column taken on a ``clk_otn`` edge counts in the buffer fill and can be
read by the core within two ``clk_otn`` cycles, four core cycles and 0.8 ns
of that edge: the write and the Gray write pointer take the two ``clk_otn``
cycles, the pointer's crossing up to 0.8 ns (section 9.5), and the pointer's
synchronizer, its binary register and the read-ready register the four core
cycles.

6 Egress and Credits
====================

6.1 Words
---------

``mb_data`` bit 0 is the first bit sent. Bit j of ``mb_start`` is 1 when a
distribution-matcher block starts at bit 8j of the word, and a word holds at
most BOUNDARIES block starts, one in this block. The first word of every
superframe carries the alignment word in bits 0 to 63 and the rate ID in bits
64 to 71. The superframe format is that of section 2.

``mb_valid`` is high for one core cycle per word, and only for a word that
a credit has paid for. There is no ready signal. While the block has no word
to send, or no credit, ``mb_valid`` is 0.

6.2 Credits
-----------

Each core cycle with ``mb_credit`` high gives one credit, and each word sent
spends one. The block's count is 0 after a core reset and at most the credit
limit. A credit that would take it above the limit is dropped and sets
CREDIT_OVF. The core takes its credit limit from CREDIT_MAX in every core
cycle of its reset and holds it until the next core reset, so a CREDIT_MAX
write takes effect at the release of the next core reset. No write is allowed
from 10 ns before to 10 ns after the release of ``rst_core_n`` (section 8 of
this sheet). A ``presetn`` alone leaves the limit as it is. Software writes
CREDIT_MAX 1 to 31 before a core reset, because the CTRL check tests the
register and not the limit. Section 5.3 gives what a limit of 0 does.

After ``rst_core_n`` is released, the matcher must grant exactly the credit
limit, the number that CREDIT_MAX held at that release, and then returns one
credit for each word that it takes in, within 13 core cycles of sampling it.
A slower return lengthens the stop of a rate switch, and its backlog, by the
extra cycles (section 12.3).

6.3 Credit loop
---------------

With a word ready and no credit held, a credit sampled on core edge n
releases a word that the matcher samples on edge n+3. The edges of this case
are shown below, as the matcher sees them.

=========  ===================  ====================  ===============================
Edge       ``mb_credit``        ``mb_valid``          Block
           sampled              sampled
=========  ===================  ====================  ===============================
n-1        0                    0                     word waiting, no credit
n          1                    0                     credit taken in
n+1        0                    0                     credit counted
n+2        0                    0                     credit spent, word loaded into
                                                      the egress register
n+3        0                    1                     word sampled with ``mb_data``
                                                      and ``mb_start``
n+4        0                    0                     no credit left
=========  ===================  ====================  ===============================

Credits on consecutive edges release words on consecutive edges, three
edges later. The limit for this loop is 11 core cycles, which the matcher's
input buffer is sized for. For one word per cycle, CREDIT_MAX must cover the
block's 3 cycles plus the matcher's time from taking in a word to returning
its credit.

7 Rate Switch
=============

7.1 Handshake
-------------

A CTRL write that changes RATE_SEL requests a switch. The steps seen at the
ports and registers are given below.

====  =================================================================
Step  Ports and registers
====  =================================================================
1     STATUS.SWITCHING reads 1 from the write of CTRL.RATE_SEL.
2     The core takes the request within 3 core cycles and 1.0 ns of the
      write. The words that it has already formed, up to seven, are sent
      against credits, under the old profile, on the old clock, and the
      superframe of the last of them is completed. With short
      superframes these words are more superframes.
3     After the last word of that superframe, ``mb_valid`` stays 0 and
      the block waits until every credit has returned (its count equals
      the credit limit).
4     The core clock moves to the new source inside the block. No pulse
      at the multiplexer output is shorter than half a ``clk_a`` period.
5     ``mb_rate_sel`` changes to the new select, launched on the new
      clock.
6     The matcher moves its egress clock to the one that ``mb_rate_sel``
      names and then sets ``mb_rate_ack`` to the same value, within 64
      cycles of its new clock counted from the core clock edge that
      changes ``mb_rate_sel``, with its own synchronizer and clock move
      included (section 6.2). It sends no credit between the change of
      ``mb_rate_sel`` and its ``mb_rate_ack``.
7     The block takes ``mb_rate_ack`` through a two-flop synchronizer, and
      ACTIVE_SEL changes in the core within 3 core cycles of the change of
      ``mb_rate_ack``. STATUS.ACTIVE_SEL then shows the new select,
      SWITCHING falls and SWITCH_DONE is set (section 4.3 of this sheet).
      If RUN is 1 and was 1 when the core took the request, the first
      word of a new superframe, with the new profile and rate ID, from
      the next client bit, is sampled by the matcher within 11 core
      cycles of the change of ``mb_rate_ack``.
====  =================================================================

With RUN at 0 the switch runs steps 1 and 3 to 7 only. A switch loses and
repeats no client column. If RUN was 0 when the core took the request and is
1 at step 7, the core starts as after a RUN rise and waits for BUF_START
(section 5.2), and if RUN is 0 at step 7 it stops. A switch that the core has
taken always runs to its end, unless ``rst_core_n`` abandons it. A
``presetn`` that meets a switch to FUNC_LO therefore lets it complete, and
the core then switches back to FUNC_HI (section 8 of this sheet).

Note that ``mb_rate_sel`` changes on the new clock while the matcher still
runs on the old one. The matcher therefore takes it as an asynchronous
input.

7.2 Framer and software
-----------------------

The framer keeps sending columns during a switch. It lowers its column rate to
the OTUC3 share before software requests a switch from FUNC_HI to FUNC_LO, and
raises it to the OTUC4 share only after SWITCH_DONE of a switch from FUNC_LO
to FUNC_HI. Software leaves at least 1 ms between switches, waits 1.25 ms
after a RUN rise that finds more than BUF_START words waiting before it
requests a switch, and keeps BUF_START at 38 words or less (section 6.4).

8 Resets
========

The three resets are asynchronous and active low. Each is released through a
synchronizer in every domain that it reaches. The clock of a domain must run
while its reset is low, because the logic behind each synchronizer uses a
synchronous reset. The effect of each reset alone is given below.

============  =======================================  ==========================================
Reset         While low                                After release
============  =======================================  ==========================================
rst_otn_n     No column is taken. The buffered         A column is taken from the first
              columns are lost. The core keeps its     ``clk_otn`` cycle after the buffer leaves
              state, sends the client bits of the      reset, and its tag is not checked. The
              columns that it has already read out of  core goes on with that column.
              the buffer, at most nine, or ten from
              the fall at the port (section 7), and
              then stalls on the empty buffer. Egress
              and APB go on.
rst_core_n    ``mb_valid`` is 0, ``mb_credit`` is      Credits are counted from the 4th core
              ignored and the credit count is 0. The   edge, up to the credit limit taken from
              buffered columns are lost and no column  CREDIT_MAX. The matcher's first credit
              is taken. The core clock runs on the     comes no earlier than the 8th core edge.
              source that CTRL.RATE_SEL names.         With RUN at 1 the core restarts as from a
                                                       RUN rise.
presetn       ``pready`` is 0. The registers take      An access in the first ``pclk`` cycle with
              their reset values and the counters      ``pready`` high completes. The first count
              read 0. UNDERFLOW and CREDIT_OVF         copy only loads its register. If
              events that wait in the core are         STATUS.ACTIVE_SEL was 1 on a ``pclk`` edge
              cleared. The core keeps its credit       of the reset (FUNC_LO), SWITCH_DONE is set
              limit. RUN falls, so the core stops at   when the switch ends, or on the third
              the end of a superframe. If the core     ``pclk`` edge after the release if it
              was in FUNC_LO, a switch to FUNC_HI      ended before, so the first read after the
              begins.                                  release returns it as 0. None is set after
                                                       a ``presetn`` in FUNC_HI, one during which
                                                       ``rst_core_n`` was low, or the power-up
                                                       reset.
============  =======================================  ==========================================

The buffer is reset as one group. While either ``rst_otn_n`` or
``rst_core_n`` is low, and until both releases have passed their
synchronizers, no column is taken and the core reads nothing. The buffer
takes columns within two core cycles, four ``clk_otn`` cycles and 2.0 ns of
the later release of ``rst_otn_n`` and ``rst_core_n`` (9.0 ns in FUNC_LO):
the reset path takes up to 1.0 ns and the core's reset synchronizer the two
core cycles, and the crossing of its released state into ``clk_otn`` up to
1.0 ns, its synchronizer and the ready register three of the ``clk_otn``
cycles, after which the next edge takes a column. The matcher resets its own
credit state with ``rst_core_n``.

``rst_otn_n`` clears TAG_ERR_COUNT and OVF_COUNT, and ``rst_core_n`` clears
all three counts. The copy of a cleared count that was not 0 sets TAG_ERR or
OVERFLOW (section 4.4).

After power-up and after ``test_mode`` falls, all three resets stay low for
at least 30 ns with every clock running, and ``rst_core_n`` is released no
earlier than ``presetn`` (section 7). No RATE_SEL or CREDIT_MAX write may
take effect from 10 ns before to 10 ns after the release of ``rst_core_n``.
A RATE_SEL write before that window sets the source on which the core leaves
reset, with ``mb_rate_sel`` and ACTIVE_SEL equal to it, and one after it
requests a switch (section 6.1). A CREDIT_MAX write before it sets the
credit limit, and one after it waits for the next core reset.

9 Concurrent Requests
=====================

The outcome wherever two requests meet on one register or resource in
release 1.1 is given below. The rows marked 1.1 are new in that release, and
the others hold for release 1.0 as well.

=========================================  ======================================================
Case                                       Outcome
=========================================  ======================================================
CTRL write that changes RATE_SEL while     refused with ``pslverr``, CTRL unchanged, PROG_ERR set
SWITCHING is 1
CTRL write that changes RUN during a       accepted if it passes the checks of section 4.3, and RUN
switch                                     acts at step 7 of section 7.1 of this sheet
Profile, ALIGN or BUF_START write while    not allowed, because the core takes them only when it
the core reads them                        starts or begins a switch (section 4.3)
RATE_SEL or CREDIT_MAX write near the      not allowed from 10 ns before to 10 ns after the release
release of ``rst_core_n``                  (section 8 of this sheet)
Credit in the cycle in which a word is     both counted, so the count is unchanged
sent
Credit with the count at the credit limit  dropped, CREDIT_OVF set
Several UNDERFLOW or CREDIT_OVF events     the event is set once
between two handshakes of their crossing
Credit between a change of                 not allowed (section 6.2)
``mb_rate_sel`` and ``mb_rate_ack``
RUN rise written while the core finishes   acts once RUNNING has fallen: the core then starts as
a stop                                     after a RUN rise and waits for BUF_START
Tag error and overflow on one column       both counters incremented
Column with 128 words in the buffer        dropped, OVF_COUNT incremented
Event set and cleared in one ``pclk``      the event stays set
cycle
Buffer word written and read near one      the core reads a word only once its write pointer has
time                                       passed the synchronizer, so it reads whole words
Event set near an IRQ_STATUS read (1.1)    returned if set before the edge that ends the setup
                                           phase, otherwise returned by the next read
EVENTS clear, then IRQ_STATUS read (1.1)   back to back, the cleared bit reads 0
IRQ_STATUS read, then EVENTS clear (1.1)   back to back, the read returns the bit still set
IRQ_EN write, then IRQ_STATUS read (1.1)   back to back, the read uses the new enables
IRQ_STATUS read, then IRQ_EN write (1.1)   back to back, the read uses the old enables
=========================================  ======================================================

10 Top-Level Data
=================

This section is the one-page sheet for the DSP top level. Every table names
the run that it comes from, and the rules of sections 2 to 8 of this sheet
still apply.

10.1 Pin table
--------------

The table below gives the pins of each edge in order, as groups of bus pins
between single pins, with their layers and the centres of the first and last
pin of each group. The Romblon-PSF Pin Order lists every pin with its own
centre. Both are generated by ``make pin-order`` from the routed DEF and
follow the order of section 2.2 of this sheet. Releases 1.0 and 1.1 have the
same pins.

.. include:: pin_summary.rst

10.2 Clock insertion delay
--------------------------

The mean arrival at the block's sinks from each clock port is given below
for every mode and corner, from run r10 for release 1.1, run r13 for
release 1.2, run r16 for release 1.3 and run r19 for release 1.4. The
figures of release 1.0 (run r08) are within 0.6 ps of those of 1.1. In
each functional mode the clock that is not selected reaches only its own
select branch in the core clock multiplexer. The target is 350 +/- 35 ps at SS, and the skew over all
sinks of a mode is at most 80 ps.

========  ========  ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      Clock     Sinks                   SS 1.1      SS 1.2      SS 1.3      SS 1.4      FF 1.1      FF 1.2      FF 1.3      FF 1.4
========  ========  ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
FUNC_HI   clk_a     core                    351.9       342.7       337.8       336.4       213.7       207.8       206.2       204.0
FUNC_HI   clk_b     select branch           361.8       345.2       378.6       362.3       203.2       193.9       209.5       202.0
FUNC_HI   clk_otn   ingress, buffer write   344.6       350.9       354.9       350.6       207.0       209.4       211.0       208.6
FUNC_HI   pclk      APB registers           346.3       338.6       347.1       351.7       198.2       194.5       198.4       200.6
FUNC_LO   clk_b     core                    351.4       343.3       338.9       338.1       213.6       208.2       206.9       205.0
FUNC_LO   clk_a     select branch           363.0       358.4       361.3       368.5       202.2       201.5       202.8       206.2
FUNC_LO   clk_otn   ingress, buffer write   344.6       350.9       354.9       350.6       207.0       209.4       211.0       208.6
FUNC_LO   pclk      APB registers           346.3       338.6       347.1       351.7       198.2       194.5       198.4       200.6
SHIFT     scan_clk  all sinks of all trees  354.6       348.4       344.6       343.2       215.0       210.7       209.4       207.4
CAPTURE   scan_clk  all sinks of all trees  354.6       348.4       344.6       343.2       215.0       210.7       209.4       207.4
========  ========  ======================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

All figures are in ps.

10.3 Port budgets
-----------------

The external delays of each port group are given below by mode, as maximum
and minimum in ns, from the mode constraints. The delays of FUNC_HI, FUNC_LO
and SHIFT are the specification's locked limits, while the bounds, the held
values and the CAPTURE delays come from the constraints alone. Each delay
counts from the mean arrival of the clock named at the block's registers.
"Bound" is a maximum delay from or to the port without clock latency and
without a hold check, for pins that carry nothing in that mode. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF in every mode.

===========================  ==================  ==================  ==================  ==================
Ports                        FUNC_HI             FUNC_LO             SHIFT               CAPTURE
===========================  ==================  ==================  ==================  ==================
``otn_*`` in                 0.500 / 0,          0.500 / 0,          bound 2.0           2.0 / 0,
                             ``clk_otn``         ``clk_otn``                             ``scan_clk``
``mb_credit``,               0.450 / 0,          0.576 / 0,          bound 2.0           2.0 / 0,
``mb_rate_ack`` in           ``clk_a``           ``clk_b``                               ``scan_clk``
``mb_valid``, ``mb_data``,   0.400 / 0,          0.512 / 0,          bound 2.0           2.0 / 0,
``mb_start``,                ``clk_a``           ``clk_b``                               ``scan_clk``
``mb_rate_sel`` out
APB in and out, ``irq``      2.0 / 0, ``pclk``   2.0 / 0, ``pclk``   bound 2.0           2.0 / 0,
                                                                                         ``scan_clk``
``scan_in`` in,              bound 2.0           bound 2.0           2.0 / 0,            2.0 / 0,
``scan_out`` out                                                     ``scan_clk``        ``scan_clk``
``scan_en``                  held 0              held 0              held 1              held 0
``test_mode``                held 0              held 0              held 1              held 1
Resets                       bound 1.0           bound 1.0           bound 1.0           bound 1.0
===========================  ==================  ==================  ==================  ==================

10.4 Reset, test and scan pins
------------------------------

The rules for the reset, test and scan pins are given below.

=================================  ===================================================================
Pins                               Rule
=================================  ===================================================================
``rst_core_n``, ``rst_otn_n``,     Asynchronous, active low. Released through a synchronizer in each
``presetn``                        domain that they reach. A pulse lasts at least four cycles of the
                                   slowest clock of those domains, and those clocks run while it is
                                   low. ``rst_core_n`` also reaches ``pclk``, so it lasts at least
                                   20 ns. The synchronizers' outputs are held inactive while
                                   ``test_mode`` is 1.
``test_mode``                      Static: 0 in FUNC_HI and FUNC_LO, 1 in SHIFT and CAPTURE. Changes
                                   only while ``rst_core_n``, ``rst_otn_n`` and ``presetn`` are all
                                   low.
``scan_en``                        1 to shift and 0 to capture. Changes from 0 to 2.0 ns after a
                                   ``scan_clk`` edge. Its transitions are timed by the flow's
                                   constraints, not by a sign-off mode.
``scan_clk``                       100 MHz at most, the only clock that toggles in SHIFT and
                                   CAPTURE. Held low in FUNC_HI and FUNC_LO, as ``clk_a``,
                                   ``clk_b``, ``clk_otn`` and ``pclk`` are in SHIFT and CAPTURE.
``scan_in[i]``, ``scan_out[i]``    Chain i, for i from 0 to 15. One capture is one ``scan_clk``
                                   pulse with ``scan_en`` at 0 between a load and an unload, and
                                   the unload of one pattern can be the load of the next.
=================================  ===================================================================

The chain lengths are given below. Chains are stitched after placement, so
they can change from run to run. Release 1.1 (r10) keeps the chains of
release 1.0, since its ECO adds no flip-flop. Release 1.2 (r13) cuts one
list of the flops of all roots into 16 chains that differ by at most one
flop, with four lockup latches where a chain passes from one root to the
next, and release 1.3 (r16) does the same with the seven flops that its
mends add. Release 1.4 (r19) stitches the same flops again in its new
layout.

========================  ==================  ==================  ==================  ==================
Figure                    1.0 and 1.1 (r08)   1.2 (r13)           1.3 (r16)           1.4 (r19)
========================  ==================  ==================  ==================  ==================
Scan flops in all chains  6,481               6,481               6,488               6,488
Longest chain             503                 406                 406                 406
Shortest chain            7                   405                 405                 405
Lockup latches            0                   4                   4                   4
========================  ==================  ==================  ==================  ==================
