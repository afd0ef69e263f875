.. ===========================================================================
.. specification.rst    Romblon-PSF block specification
.. ===========================================================================

=====================================
Romblon-PSF Frame Builder Slice
=====================================

1 Design
========

Romblon-PSF is one of the four frame builder slices of a 1.6 Tb/s
probabilistic-shaping transmitter. Client columns of 512 bits arrive from the
OTN framer on ``clk_otn`` and are written into an elastic buffer. The core
reads them back on the selected core clock, cuts the client bit stream into
distribution-matcher (DM) blocks of k bits, inserts pad bits under a
fractional accumulator, adds a superframe header, and sends one 512-bit word
per core cycle to the matcher bank under credit flow control.

In full-rate mode (FUNC_HI) the core runs on ``clk_a`` at 1.0 GHz and carries
an OTUC4 share of about 421 Gb/s. In reduced-baud mode (FUNC_LO) it runs on
``clk_b`` at 781.25 MHz and carries an OTUC3 share of about 316 Gb/s. The two
core clocks are exclusive behind an on-block glitch-free clock multiplexer.
Configuration is over a 32-bit APB interface on ``pclk``.

The block is one flat level, ``romblon_psf``, in ASAP7 at the SS corner
(0.63 V, 100 C). The buffer is eight ``fakeregfile_128x64`` two-clock
register files, 128 words of 512 bits in all.

1.1 Sizing parameter
--------------------

The parameter ``BOUNDARIES`` is the largest number of DM block starts that
one egress word can hold. It sets the smallest supported block length, as
the following table gives. The implemented value is 1.

=============  ==========================
BOUNDARIES     Smallest block KMIN (bits)
=============  ==========================
1              512
2              256
3              176
=============  ==========================

Trial synthesis of the whole block gave 44,276 cells at 1, 61,429 at 2 and
79,893 at 3, eight SRAMs included (run record r01). Placement adds buffers,
so 1 comes nearest the planned size of about 48,000 placed cells, and the
block supports blocks of 512 to 2,048 bits.

2 Superframe Format
===================

2.1 Bit order
-------------

Client bit j of a column is bit ``otn_data[j]``, and bit 0 is the first in
time. The client bit stream is the concatenation of accepted columns in
arrival order. Bit i of an egress word is ``mb_data[i]``, and bit 0 is the
first bit sent.

2.2 Blocks and holes
--------------------

A superframe is M blocks of k bits. The following rules apply to every
profile.

* k is a multiple of 8, from KMIN to 2,048.
* M is from 1 to 1,023, and M x k is a multiple of 512, so every superframe
  starts at bit 0 of an egress word and fills a whole number of words.
* Every block starts with its hole. The hole of block 0 is the 72-bit header
  followed by p pad bits. The hole of every other block is p pad bits.
* Pad bits are 0. Client bits fill the rest of the block in stream order.

The pad count p of each block comes from a fractional accumulator ``acc``
that is 0 at the start of every superframe. For block b = 0 to M-1:

.. code-block:: text

   acc = acc + PAD_REM
   if acc >= M:  acc = acc - M,  p = PAD_BASE + 1
   else:         p = PAD_BASE

Over one superframe exactly PAD_REM blocks get the extra pad bit, so the
client bit count C of a superframe is

.. code-block:: text

   C = M x k - 72 - M x PAD_BASE - PAD_REM

A hole can be longer than the rest of its word, and then continues from bit
0 of the next word.

2.3 Header
----------

The header occupies bits 0 to 71 of the first word of every superframe.

===========  ==========================================
Word bits    Content
===========  ==========================================
0 to 63      ALIGN[0] to ALIGN[63] (``ALIGN_HI``:``ALIGN_LO``)
64 to 71     RATE_ID[0] to RATE_ID[7] of the active profile
===========  ==========================================

2.4 Block-start mask
--------------------

Bit j of ``mb_start`` is 1 exactly when a block starts at bit 8j of the word
in ``mb_data``. Block starts lie on multiples of 8 because k is a multiple of
8, and one word holds at most ``BOUNDARIES`` of them.

2.5 Example profiles
--------------------

The profiles below are the register reset values. Their client capacity lies
above the share by at least 200 ppm, which covers a clock offset of 100 ppm and
leaves 100 ppm to recover the buffer backlog of a stop (section 6.4).

============  ======  ====  ========  =======  ===========  ==================
Profile       k       M     PAD_BASE  PAD_REM  Words/SF     Client bits/word
============  ======  ====  ========  =======  ===========  ==================
HI (OTUC4)    2,048   25    360       16       100          421.12
LO (OTUC3)    520     64    108       18       65           404.28
============  ======  ====  ========  =======  ===========  ==================

At 1.0 GHz the HI profile carries 421.12 Gb/s against the 421.03 Gb/s share.
At 781.25 MHz the LO profile carries 315.84 Gb/s against 315.77 Gb/s.

3 Ports
=======

All ports are listed below. Clocks, resets and test inputs are on the south
edge with APB. Ingress is on the west edge. Egress and credit return are on
the east edge of the south leg.

================  =====  =====  =========  ==================================================
Port              Dir    Width  Clock      Function
================  =====  =====  =========  ==================================================
clk_a             in     1                 full-rate core clock, 1.0 GHz
clk_b             in     1                 reduced-baud core clock, 781.25 MHz
clk_otn           in     1                 framer clock, 900 MHz
pclk              in     1                 APB clock, 200 MHz
scan_clk          in     1                 scan shift clock, 100 MHz
rst_core_n        in     1      async      core reset, active low
rst_otn_n         in     1      async      ingress reset, active low
presetn           in     1      async      APB reset, active low
otn_valid         in     1      clk_otn    column valid
otn_data          in     512    clk_otn    client column
otn_tag           in     8      clk_otn    column sequence number modulo 256
mb_valid          out    1      core       egress word valid, one cycle per word
mb_data           out    512    core       egress word
mb_start          out    64     core       block-start mask
mb_credit         in     1      core       one credit per cycle while high
mb_rate_sel       out    1      core       clock of the egress port: 0 clk_a, 1 clk_b
mb_rate_ack       in     1      core       matcher's copy of ``mb_rate_sel``, synchronized
psel              in     1      pclk       APB select
penable           in     1      pclk       APB enable
pwrite            in     1      pclk       APB write
paddr             in     12     pclk       APB byte address
pwdata            in     32     pclk       APB write data
prdata            out    32     pclk       APB read data
pready            out    1      pclk       APB ready
pslverr           out    1      pclk       APB error
irq               out    1      pclk       interrupt, active high level
test_mode         in     1      static     test mode
scan_en           in     1      scan_clk   scan shift enable
scan_in           in     16     scan_clk   scan chain inputs
scan_out          out    16     scan_clk   scan chain outputs
================  =====  =====  =========  ==================================================

"core" is the selected core clock: ``clk_a`` while ``mb_rate_sel`` is 0 and
``clk_b`` while it is 1. The matcher samples ``mb_valid``, ``mb_data``,
``mb_start`` and ``mb_rate_sel`` and drives ``mb_credit`` on that clock.

4 Registers
===========

Registers are 32 bits wide at word-aligned byte addresses. Every access
completes in the access phase with ``pready`` high, except while the APB
logic is in reset (section 7). An access to an address not listed completes
with ``pslverr`` high, reads 0 and changes nothing. Reserved bits read 0 and
ignore writes. A write to a read-only register completes without error and
changes nothing. ``paddr[1:0]`` are ignored, so an access is always to the
whole word.

4.1 Register map
----------------

The registers are listed below with the release that added each.

=======  ==============  ======  ===============  ====================================  =======
Offset   Name            Access  Reset            Function                              Release
=======  ==============  ======  ===============  ====================================  =======
0x000    CTRL            RW      0x0000_0000      RUN, RATE_SEL                         1.0
0x004    STATUS          RO      core state       RUNNING, ACTIVE_SEL, SWITCHING        1.0
0x008    EVENTS          W1C     0x0000_0000      sticky event flags                    1.0
0x00C    IRQ_EN          RW      0x0000_0000      interrupt enable per event            1.0
0x010    ALIGN_LO        RW      0x2828_5AA5      alignment word bits 31:0              1.0
0x014    ALIGN_HI        RW      0xF6F6_F628      alignment word bits 63:32             1.0
0x018    BUF_START       RW      0x0000_0020      buffer start level, 1 to 128 words    1.0
0x01C    CREDIT_MAX      RW      0x0000_0010      matcher credits, 1 to 31              1.0
0x020    HI_BLOCK        RW      0x0000_0800      HI profile k in bits                  1.0
0x024    HI_BLOCKS       RW      0x0000_0019      HI profile M                          1.0
0x028    HI_PAD          RW      0x0010_0168      HI PAD_BASE [10:0], PAD_REM [25:16]   1.0
0x02C    HI_RATE_ID      RW      0x0000_00C4      HI rate ID [7:0]                      1.0
0x030    LO_BLOCK        RW      0x0000_0208      LO profile k in bits                  1.0
0x034    LO_BLOCKS       RW      0x0000_0040      LO profile M                          1.0
0x038    LO_PAD          RW      0x0012_006C      LO PAD_BASE [10:0], PAD_REM [25:16]   1.0
0x03C    LO_RATE_ID      RW      0x0000_00C3      LO rate ID [7:0]                      1.0
0x040    TAG_ERR_COUNT   RO      0x0000_0000      tag errors [15:0]                     1.0
0x044    OVF_COUNT       RO      0x0000_0000      dropped columns [15:0]                1.0
0x048    SF_COUNT        RO      0x0000_0000      superframes sent [15:0]               1.0
0x04C    IRQ_STATUS      RO      0x0000_0000      enabled events (section 4.5)          1.1
=======  ==============  ======  ===============  ====================================  =======

In release 1.0 the map ends at SF_COUNT, so an access to 0x04C completes
with ``pslverr`` high. From release 1.1 the map ends at IRQ_STATUS, and
0x050 is the lowest unmapped offset.

STATUS has no reset value of its own. It reads the state of the core through
synchronizers, so it reads 0 after the power-up reset, but after a
``presetn`` alone it can read RUNNING, ACTIVE_SEL and SWITCHING as 1 while
the core finishes its superframe and the switch to FUNC_HI runs (section 7).

4.2 Fields
----------

The fields of the control and event registers are given below.

==========  ====  ===========  =================================================
Register    Bit   Field        Meaning
==========  ====  ===========  =================================================
CTRL        0     RUN          1 runs the core, 0 stops it at the end of a superframe
CTRL        1     RATE_SEL     0 selects FUNC_HI (clk_a), 1 selects FUNC_LO (clk_b)
STATUS      0     RUNNING      the core is sending superframes
STATUS      1     ACTIVE_SEL   the rate select that the core has completed
STATUS      2     SWITCHING    CTRL.RATE_SEL differs from ACTIVE_SEL
EVENTS      0     TAG_ERR      TAG_ERR_COUNT changed
EVENTS      1     OVERFLOW     OVF_COUNT changed
EVENTS      2     UNDERFLOW    a stall on the empty buffer began (section 5.2)
EVENTS      3     CREDIT_OVF   a credit arrived with the count at the credit limit
EVENTS      4     PROG_ERR     a CTRL write was refused (section 4.3)
EVENTS      5     SWITCH_DONE  STATUS.SWITCHING fell
IRQ_EN      5:0   same bits    enables each event onto ``irq``
==========  ====  ===========  =================================================

``irq`` is high while any event is set with its enable. An event that is set
in the same ``pclk`` cycle as a write of 1 to clear it stays set.

4.3 Programming errors
----------------------

A write to CTRL is checked against the profile that it would run. The write
is refused, with ``pslverr`` high, CTRL unchanged and PROG_ERR set, in either
of these cases:

* It changes RATE_SEL while STATUS.SWITCHING is 1.
* It leaves RUN at 1 and the profile named by its RATE_SEL, or CREDIT_MAX or
  BUF_START, breaks a rule below.

=============  ===============================================================
Field          Rule
=============  ===============================================================
k              a multiple of 8, KMIN <= k <= 2,048
M              1 <= M <= 1,023, and M x k a multiple of 512
PAD_REM        PAD_REM < M
PAD_BASE       PAD_BASE <= k - 73
CREDIT_MAX     1 to 31
BUF_START      1 to 128
=============  ===============================================================

The profile registers, ALIGN_LO, ALIGN_HI and BUF_START can be written at
any time, but software must change them only while the core is stopped, or,
for the profile that a switch selects, after SWITCH_DONE. While the core
runs, software may write the other mode's profile before it requests a
switch. The core reads these registers when it starts and when it begins a
switch. It takes CREDIT_MAX only while ``rst_core_n`` is low, so a CREDIT_MAX
write takes effect at the release of the next core reset (section 5.3). The
check above tests the register as it stands.

4.4 Counters
------------

TAG_ERR_COUNT and OVF_COUNT are kept in the ``clk_otn`` domain and SF_COUNT
in the core domain. Each wraps modulo 65,536. Each is copied to ``pclk`` by a
request and acknowledge handshake, and the register shows a new count within
24 ``pclk`` cycles of its last change. TAG_ERR and OVERFLOW are set when a
copy brings a count that differs from the previous copy. The first copy after
``presetn`` only loads the register.

4.5 Interrupt status
--------------------

IRQ_STATUS is added in release 1.1 and shows which events drive ``irq``.
Each of its bits 5:0 is the EVENTS bit of the same position AND the IRQ_EN
bit of that position, as the table below gives. It is read-only, so a write
completes with ``pslverr`` low and changes no register. ``irq`` is the OR of
the same six terms, registered, so it rises on the ``pclk`` edge after the
edge that sets an enabled event.

=====  ===========  ==================================
Bit    Name         Reads
=====  ===========  ==================================
0      TAG_ERR      EVENTS[0] AND IRQ_EN[0]
1      OVERFLOW     EVENTS[1] AND IRQ_EN[1]
2      UNDERFLOW    EVENTS[2] AND IRQ_EN[2]
3      CREDIT_OVF   EVENTS[3] AND IRQ_EN[3]
4      PROG_ERR     EVENTS[4] AND IRQ_EN[4]
5      SWITCH_DONE  EVENTS[5] AND IRQ_EN[5]
31:6   reserved     0
=====  ===========  ==================================

The read data of every register are registered on each ``pclk`` edge while
``psel`` is high, and the access completes with the value taken on the edge
before the one that completes it. Without wait states that is the edge that
ends the setup phase. A read of IRQ_STATUS therefore returns an event set on
an earlier edge and leaves out one set on that edge or later, which the next
read returns. A write completes on the edge that ends its access phase, so
a read that follows it back to back, with no idle cycle, sees its effect
(section 8).

5 Operation
===========

5.1 Ingress
-----------

A column is accepted on each rising edge of ``clk_otn`` with ``otn_valid``
high, once the buffer is out of reset (section 7). An accepted column is
written to the buffer unless the buffer holds 128 words, in which case it is
dropped and OVF_COUNT is incremented.

Every accepted column, written or dropped, is checked for its tag. The first
column after a reset of the buffer is not checked. Every later column whose
``otn_tag`` is not the previous column's tag plus 1 (modulo 256) increments
TAG_ERR_COUNT. The column is still written. A column with a tag error that is
also dropped for overflow counts in both counters.

Columns can arrive while RUN is 0. They wait in the buffer. The core holds
up to four words read out of the buffer, two in its window and two read
ahead, even while it is stopped, so up to 132 columns can wait before the
next one is dropped.

5.2 Start and steady state
--------------------------

When RUN rises, the core captures the profile of CTRL.RATE_SEL, waits until
the buffer and the words that the core has read ahead hold at least BUF_START
words, and then starts a superframe at the oldest unread client bit. It sends
superframes back to back. A word is sent only when the core holds a credit,
and it is sent in the cycle after the credit is spent: ``mb_valid`` is high
for exactly one core cycle per word.

When the buffer runs empty while the core is running, the core stalls. No
client bit is lost or repeated, and the core resumes when the next column is
in the buffer. UNDERFLOW is set once, when a stall on the empty buffer begins.

When RUN falls, the core stops at the end of a superframe. The core takes the
fall within three core cycles and 1.0 ns of the CTRL write (Romblon-PSF
Interface Sheet, section 4.3). It then still sends the words that its pipeline has already
formed, up to seven, and completes the superframe of the last of them. With
superframes shorter than seven words, these words are further superframes.
STATUS.RUNNING falls once the last word is sent. A later RUN rise starts a new
superframe at the next client bit. A RUN rise written while the core finishes
a stop acts once RUNNING has fallen: the core then starts as after a RUN rise
and waits for BUF_START.

5.3 Credits
-----------

The credit counter is 0 after a core reset. Each core cycle with
``mb_credit`` high adds one credit, and each word sent spends one. A credit
that arrives in the cycle in which a word is sent is counted, so the count is
unchanged. The count saturates at the credit limit. A credit that would take
it above the limit is dropped and sets CREDIT_OVF.

The core loads its credit limit from CREDIT_MAX in every core cycle of its
reset and holds it until the next core reset. Its last reset cycle ends on
the second core edge after the release of ``rst_core_n``. A CREDIT_MAX write
that takes effect at least 10 ns before the release is taken at that
release, and one at least 10 ns after it waits for the next core reset. No
write is allowed in between (section 7). A ``presetn`` alone sets the
register back to 16 and leaves the limit as it is.

Software writes CREDIT_MAX 1 to 31 before a core reset. The CTRL check of
section 4.3 tests the register, not the limit, so it does not see a limit of
0 taken at a core reset. The register keeps bits 4:0, so a write of 32 also
stores 0. With a limit of 0 the count is at the limit at once, and the
matcher grants no credit. A switch then passes step 3 of section 6.1 at
once, but a core that has started never sends the words that it forms, so a
RUN fall or a switch does not complete until the next core reset. A credit
that arrives anyway is dropped with CREDIT_OVF and releases no word, because
only a counted credit is spent.

After ``rst_core_n`` is released, the matcher must grant exactly the credit
limit, the number that CREDIT_MAX held at that release. Its first credit must
come no earlier than the 8th rising edge of the core clock after the release.
The block counts every credit from the 4th edge on.

5.4 Credit loop latency
-----------------------

With a word ready and no credit held, a credit sampled on core edge n
releases a word that the matcher samples with ``mb_valid`` high on edge n+3.
The specification's limit for this loop is 11 core cycles, which the
matcher's input buffer is sized for.

5.5 Throughput
--------------

The core sends one word per core cycle while credits are available and the
buffer holds client bits, for every profile. At the HI profile 421.12 of the
512 bits of a word are client bits on average, so the core reads about 82
buffer words per 100 words sent.

6 Rate Switch
=============

6.1 Sequence
------------

A write that changes CTRL.RATE_SEL requests a switch. STATUS.SWITCHING is 1
from that write until the switch is complete. The core:

1. sees the synchronized request and captures the profile of the new mode
   into its pending profile;
2. sends the words that it has already formed (up to seven, section 5.2) and
   completes the superframe of the last of them, under the active profile;
3. waits until every credit has returned (count equal to the credit limit,
   section 5.3);
4. moves the core clock to the new source through the glitch-free
   multiplexer, with no pulse at its output shorter than half a ``clk_a``
   period;
5. sets ``mb_rate_sel`` to the new select, and copies the pending profile
   into the active profile;
6. waits until ``mb_rate_ack`` equals ``mb_rate_sel``;
7. reports the new ACTIVE_SEL and, if RUN is 1 and was 1 when the core took
   the request in step 1, starts a new superframe at the next client bit
   without waiting for BUF_START.

If RUN was 0 at step 1 and is 1 at step 7, the core starts as after a RUN
rise and waits for BUF_START (section 5.2). If RUN is 0 at step 7, the core
stops. Once the core has taken the request, the switch runs to its end
whatever CTRL then holds, and only ``rst_core_n`` abandons it (section 7).
SWITCH_DONE is set when STATUS.SWITCHING falls. With RUN at 0 there is no
superframe in progress, so step 2 is empty, but step 3 still waits for every
credit. The matcher can still be granting its credits after a core reset, and
a credit granted while the clock moves would be lost.

6.2 Matcher
-----------

The matcher moves its own egress clock to the one that ``mb_rate_sel`` names
and then sets ``mb_rate_ack`` to the same value. It must not send a credit
between a change of ``mb_rate_sel`` and its ``mb_rate_ack``. No word is sent
between those two events either. The block synchronizes ``mb_rate_ack`` in
the core clock. ``mb_rate_sel`` changes on the new clock while the matcher
still runs on the old one, so the matcher must synchronize it too. The
matcher acknowledges within 64 cycles of its new clock, counted from the core
clock edge that changes ``mb_rate_sel``, with its own synchronizer and clock
move included. It returns each credit within 13 core cycles of sampling the
word. The stop of section 12.3 takes this slowest acknowledge and this
slowest credit return. A slower return lengthens the stop, and the backlog of
a switch, by its extra cycles.

6.3 Framer
----------

The framer keeps sending columns throughout a switch. It lowers its column
rate to the OTUC3 share before software requests a HI to LO switch, and raises
it to the OTUC4 share only after SWITCH_DONE of a LO to HI switch. In both
directions the core's client capacity is then at least the arrival rate.

6.4 Interval between switches
-----------------------------

Once the superframe in progress is sent, a switch stops reading for the credit
return, the clock move, the matcher's acknowledge and the restart, at most
122.3 ns (section 12.3). The columns that arrive meanwhile stay in the buffer
and are recovered at the profile's 100 ppm recovery margin. Software must
leave at least 1 ms between switches. The interval counts from the later of
the last switch and the last release of ``rst_otn_n`` or ``rst_core_n``.
After a RUN rise that finds more than BUF_START words waiting, software also
waits 1.25 ms before it requests a switch. BUF_START must be at most 38
words, so that the level of a start and the backlogs of two switches 1 ms
apart fit in the buffer (section 12.3).

7 Resets
========

The three resets are asynchronous at the port and released through a
synchronizer in each domain that they reach. The table below gives what each
reset does while it is low.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
rst_otn_n      Ingress and the buffer are reset as one group. Both pointers
               are cleared and the buffered columns are lost. The core keeps
               its state. It first sends the client bits of the columns that
               it has already read out of the buffer, at most nine: up to
               four in the words that P2 to P4 and ``mb_data`` hold, two in
               the window, two read ahead (section 5.1) and one read on the
               first core edge after the reset reaches the core, on which the
               buffer's read-ready flag clears. A core edge within the 1.0 ns
               reset path can read one more, so ten can follow the fall at
               the port. The core then stalls on the empty buffer and
               continues with the first column written after the release,
               which completes the word of the last of them.
rst_core_n     The core, the credit counter, the buffer pointers and ingress
               are reset, and the core takes its credit limit from
               CREDIT_MAX (section 5.3). Buffered columns are lost.
               ``mb_valid`` is 0 and ``mb_credit`` is ignored. The core
               clock keeps running on the source that CTRL.RATE_SEL names.
               After the release the core restarts as from a RUN rise if RUN
               is 1.
presetn        The registers take their reset values and the counter copies
               read 0. The core half of the UNDERFLOW and CREDIT_OVF
               handshakes is reset too, so events that wait in the core
               are cleared. The core keeps its credit limit. RUN falls, so
               the core stops at the end of a superframe. ``pready`` is 0
               while the APB logic is in reset. If the core was in FUNC_LO,
               the reset value of RATE_SEL requests a switch to FUNC_HI,
               which runs as in section 6.1 and ends with SWITCH_DONE as
               given below.
=============  ==============================================================

``rst_otn_n`` clears TAG_ERR_COUNT and OVF_COUNT, and ``rst_core_n`` clears
all three counts. The copy of a cleared count that was not 0 sets TAG_ERR or
OVERFLOW (section 4.4).

For the SWITCH_DONE of a ``presetn``, the core was in FUNC_LO if
STATUS.ACTIVE_SEL, ACTIVE_SEL as synchronized into ``pclk``, was 1 on a
``pclk`` edge while the APB logic was in reset. If the switch to FUNC_HI
ends while ``presetn`` is low, SWITCH_DONE is set on the third ``pclk`` edge
after the release, which ends the first cycle with ``pready`` high, so a
read that completes on that edge or the next still returns it as 0. If the
switch is still running at the release, SWITCH_DONE is set when
STATUS.SWITCHING falls. SWITCH_DONE is not set after a ``presetn`` in
FUNC_HI, after a ``presetn`` during which ``rst_core_n`` was low, or after
the power-up reset. A ``presetn`` that meets a switch to FUNC_LO that the
core has taken does not stop it (section 6.1). The core completes the
switch, then sees RATE_SEL 0 and switches back to FUNC_HI with RUN at 0, and
SWITCH_DONE is set once, as after a ``presetn`` in FUNC_LO.

A reset pulse must last at least four cycles of the slowest clock of every
domain that it reaches. ``rst_core_n`` also reaches ``pclk`` (section 9.5),
so it lasts at least four ``pclk`` cycles (20 ns). After power-up and after
``test_mode`` falls, all three resets stay low for at least 30 ns with every
clock running, and ``rst_core_n`` is released no earlier than ``presetn``.
In that time CTRL takes its reset value on the next ``pclk`` edge (6 ns with
the 1.0 ns reset path), the core clock multiplexer moves to ``clk_a``
(8.84 ns, section 9.3), the core sets ACTIVE_SEL to 0 on the third ``clk_a``
edge (3 ns), and STATUS.ACTIVE_SEL follows in two ``pclk`` cycles and 1.0 ns
(11 ns), 28.8 ns in all. Releasing ``rst_core_n`` no earlier than
``presetn`` keeps the core reset, as seen in ``pclk``, asserted until the APB
logic leaves reset, so the power-up reset sets no SWITCH_DONE.

A ``rst_core_n`` pulse during a switch abandons the switch. No RATE_SEL or
CREDIT_MAX write may take effect from 10 ns before to 10 ns after the
release of ``rst_core_n``. Before the release this covers the move of the
multiplexer to the new source, 8.84 ns from the write with its crossings
(section 9.3). After it the core still loads both registers until its last
reset cycle, which ends within the 1.0 ns reset path and two core cycles
(3.56 ns in FUNC_LO). A RATE_SEL write before the window sets the
source on which the core leaves reset, with ``mb_rate_sel`` and ACTIVE_SEL
equal to it, and one after the window requests a switch (section 6.1). A
CREDIT_MAX write before the window sets the credit limit, and one after it
waits for the next core reset (section 5.3).

``test_mode`` changes only while ``rst_core_n``, ``rst_otn_n`` and ``presetn``
are all low. The reset synchronizers' outputs are held inactive in test mode,
so a domain left out of reset would keep its last scan pattern. A scan load
can leave both enables of the core clock multiplexer set, so the core clock
can carry one irregular pulse when ``test_mode`` falls, and the 30 ns of reset
that follow keep that pulse from reaching any state.

While the buffer group is in reset (either ``rst_otn_n`` or ``rst_core_n``
low, and until both releases have passed the synchronizers), no column is
accepted, and the core does not read the buffer. The first access after each
reset ends completes normally: a column in the first ``clk_otn`` cycle after
the buffer leaves reset is accepted, and an APB access in the first ``pclk``
cycle with ``pready`` high completes.

8 Concurrent Requests
=====================

The outcomes where requests meet on one register or resource in release 1.1
are listed below. The rows marked 1.1 are new in that release, and the
others hold for release 1.0 as well.

============================================  ================================================
Case                                          Outcome
============================================  ================================================
RATE_SEL write while SWITCHING is 1           refused, PROG_ERR set (section 4.3)
credit in the cycle a word is sent            both counted, the count is unchanged
tag error and overflow on one column          both counters incremented
event set and cleared in one cycle            the event stays set
buffer word written and read near one time    a word is read only after its write pointer
                                              has passed the synchronizer, never partly
credit with the count at the credit limit     dropped, CREDIT_OVF set
several UNDERFLOW or CREDIT_OVF events        the event is set once
between two handshakes of their crossing
RATE_SEL or CREDIT_MAX write near the         not allowed from 10 ns before to 10 ns after
release of ``rst_core_n``                     the release (section 7)
RUN write during a switch                     accepted, and RUN acts after step 7, with or
                                              without the wait for BUF_START as section
                                              6.1 gives
event set near an IRQ_STATUS read (1.1)       returned if set before the edge that ends the
                                              setup phase, otherwise returned by the next read
EVENTS clear, then IRQ_STATUS read (1.1)      back to back, the cleared bit reads 0
IRQ_STATUS read, then EVENTS clear (1.1)      back to back, the read returns the bit still set
IRQ_EN write, then IRQ_STATUS read (1.1)      back to back, the read uses the new enables
IRQ_STATUS read, then IRQ_EN write (1.1)      back to back, the read uses the old enables
============================================  ================================================

9 Clocks and Modes
==================

9.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of the period and hold
uncertainty is 10 ps for all clocks. Each clock is assumed to have a 50%
duty cycle at its port.

==========  ==========  ===========  ==========  ====================================
Clock       Period      Setup unc.   Modes       Root it drives
==========  ==========  ===========  ==========  ====================================
clk_a       1,000 ps    30.0 ps      FUNC_HI,    core, in FUNC_HI
                                     FUNC_LO
clk_b       1,280 ps    38.4 ps      FUNC_HI,    core, in FUNC_LO
                                     FUNC_LO
clk_otn     1,111 ps    33.3 ps      FUNC_HI,    ingress and buffer write side
                                     FUNC_LO
pclk        5,000 ps    150 ps       FUNC_HI,    APB registers
                                     FUNC_LO
scan_clk    10,000 ps   300 ps       SHIFT,      every root
                                     CAPTURE
==========  ==========  ===========  ==========  ====================================

9.2 Clock roots
---------------

Each of the three clock roots is built from the same cells: one clock gate on
each of its sources, and one OR gate that combines the gated clocks. One
clock tree follows each root, and the core tree serves both functional modes.
Because the cells ahead of the trees are the same, the trees also match in
SHIFT, when all of them run on ``scan_clk``. The gate enables are given below.

==========  ==================  ================================================
Root        Source              Gate enabled by
==========  ==================  ================================================
core        clk_a               glitch-free select logic, held off while
                                ``test_mode`` is 1
core        clk_b               glitch-free select logic, held off while
                                ``test_mode`` is 1
core        scan_clk            ``test_mode``
clk_otn     clk_otn             ``test_mode`` low
clk_otn     scan_clk            ``test_mode``
pclk        pclk                ``test_mode`` low
pclk        scan_clk            ``test_mode``
==========  ==================  ================================================

9.3 Glitch-free multiplexer
---------------------------

The ``clk_a`` and ``clk_b`` gates of the core root are enabled by two enable
flops with cross-coupled disables. On a change of select, the running side
closes its gate on its own clock, and the other side opens its gate only after
its synchronizer has seen the first side closed. The output is low between the
last pulse of the old clock and the first pulse of the new one. Each output
pulse is a whole high phase of one source, so the shortest pulse is a
``clk_a`` high phase, half a ``clk_a`` period.

The select synchronizers and the enable flops are clocked by ``clk_a`` and
``clk_b`` through small scan clock multiplexers on their own clock branches.
They are on the scan chains in SHIFT and are timed in all three modes. The
enable flops have no reset. While ``rst_core_n`` is low, the reset
synchronizers in ``clk_a`` and ``clk_b`` make both sides follow CTRL.RATE_SEL
in place of the core's select. With both clocks running, the enable flops
then take the select that CTRL.RATE_SEL names within three cycles of the side
that closes (its select synchronizer and enable flop) followed by three cycles
of the side that opens (its synchronizer of the other enable and its enable
flop), 6.84 ns at most. With the path bounds of the RATE_SEL crossing and of
the disable crossing (section 9.5), the move takes at most 8.84 ns from the
CTRL write. From any power-up or scan state the core clock therefore runs on
the named source during a core reset that lasts as section 7 gives, so that
the synchronous reset of the core takes effect.

9.4 Modes
---------

FUNC_HI, FUNC_LO, SHIFT and CAPTURE are timed on one netlist and one routed
database. Their clocks and case analysis are given below.

==========  ======================================  =========  =======  ==============
Mode        Clocks                                  test_mode  scan_en  Core root
==========  ======================================  =========  =======  ==============
FUNC_HI     clk_a (core), clk_b, clk_otn, pclk      0          0        clk_a gate on
FUNC_LO     clk_b (core), clk_a, clk_otn, pclk      0          0        clk_b gate on
SHIFT       scan_clk on every root                  1          1        scan_clk gate
CAPTURE     scan_clk on every root                  1          0        scan_clk gate
==========  ======================================  =========  =======  ==============

In each functional mode the unselected core clock still drives its own
select branch in ``core_clock``.

9.5 Clock domain crossings
--------------------------

Every signal that crosses between clocks is listed below with its scheme and
the bound on its path. Each bound is a maximum delay taken without clock
latency, and the hold check of each crossing is set false, because the clocks
have no fixed phase relation. Apart from the Gray pointers, each bound is one
``clk_a`` period, the shortest period of the functional clocks.

=================  ==============  ===================================  ================================  ==========
From               To              Signal                               Scheme                            Bound
=================  ==============  ===================================  ================================  ==========
clk_otn            core            Gray write pointer                   two-flop synchronizer per bit     800 ps
core               clk_otn         Gray read pointer                    two-flop synchronizer per bit     800 ps
pclk               core            RUN, RATE_SEL request                two-flop synchronizer             1,000 ps
pclk               core            profile registers, ALIGN,            held stable, loaded into          1,000 ps
                                   BUF_START                            shadows by the synchronized
                                                                        request
pclk               core            CREDIT_MAX                           loaded in every core reset        1,000 ps
                                                                        cycle, no write within 10 ns
                                                                        of the release (section 7)
clk_otn            pclk            TAG_ERR_COUNT, OVF_COUNT             counted at the source, copied     1,000 ps
                                                                        by request and acknowledge
core               pclk            SF_COUNT                             counted at the source, copied     1,000 ps
                                                                        by request and acknowledge
pclk               clk_otn, core   request of the count copies and of   two-flop synchronizer             1,000 ps
                                   the event handshakes
core               pclk            UNDERFLOW, CREDIT_OVF                held at the source until pclk     1,000 ps
                                                                        takes it, by request and
                                                                        acknowledge
core               pclk            RUNNING, ACTIVE_SEL, released core   two-flop synchronizer             1,000 ps
                                   reset
core               clk_a, clk_b    clock select                         synchronizers in core_clock       1,000 ps
clk_a, clk_b       clk_b, clk_a    cross-coupled gate disables          two-flop synchronizer             1,000 ps
rst_core_n         core, clk_a,    reset assertion and release          reset synchronizer in each        1,000 ps
                   clk_b, clk_otn                                       domain
rst_otn_n          clk_otn, core   reset assertion and release          reset synchronizer in each        1,000 ps
                                                                        domain
presetn            pclk            reset assertion and release          reset synchronizer                1,000 ps
=================  ==============  ===================================  ================================  ==========

The Gray pointer bound lies below the shortest period among the clocks that
launch the pointers (``clk_a``), so a pointer value has settled at all
receiving flops before the next value is launched, and the receiver sees at
most one changing bit. The other bounds keep each synchronizer at its design
latency. Qualified data reach their shadow registers before the request that
loads them, because the request spends at least one more receiving cycle in
its synchronizer. The bound on the resets makes all synchronizers of one
reset see it assert within a cycle of each other.

UNDERFLOW and CREDIT_OVF each set a pending flag in the core. The
handshake runs without pause. Each request from ``pclk`` moves the pending
flag into a held flag, which stays still until the next acknowledge, and
``pclk`` sets the event when the acknowledge returns with the held flag set.
Several events between two handshakes therefore set the bit once, and no
event is lost.

``mb_rate_ack`` is a port on the egress clock with the budgets of section 12.4,
and it is also passed through a two-flop synchronizer, because the matcher
changes its clock while the acknowledge is pending.

10 Floorplan
============

10.1 Outline
------------

The outline is an L in a 211.68 x 105.84 um bounding box. The north-east
quarter (x from 105.84 to 211.68 um, y from 52.92 to 105.84 um) is the notch
that holds the slice's FEC encoder, and the block puts no row, cell, pin,
strap or wire in it. The L is made of the west half (105.84 x 105.84 um) and
the south leg (105.84 x 52.92 um), which join at a 52.92 um neck at
x = 105.84 um.

Utilization is the standard-cell and SRAM area of the scan netlist over the
L core area. The outline was derived from the frozen scan netlist at RTL
freeze (section 12.5) and is fixed. The specification's limit on the area of
the bounding box is 22,405 um2. All rows are filled.

No cell is placed within 1.08 um of the core edge along either notch wall.
A cell against a wall brings its wiring to within about 13 nm of the notch
obstruction, where the router left an M2 spacing marker in run r05. The
keep-out is held by placement blockages along both walls.

10.2 Regions
------------

The floorplan follows the data flow. Columns enter at the west edge and pass
through the SRAMs and the shifters in the west half. The merged word turns the
corner into the south leg and leaves at its east edge. The regions are listed
below.

=================================  ==============================================
Content                            Place
=================================  ==============================================
Ingress strip                      along the west edge, pins in the order of
                                   the SRAM write-data pins
SRAM array                         three columns west of the datapath, flush
                                   with the north edge
Read side, window, shifters,       west half, east of the SRAM array, ending at
merge (R0 to P4)                   the neck
Egress strip and credit logic      east edge of the south leg
(P5)
rate_match, core_control,          south leg, west of the egress strip
apb_regs
Clock pins, clock roots, reset     south edge at the inner corner, near
synchronizers                      x = 98 um
=================================  ==============================================

Control logic can move between the two regions if the west half is
congested. The density of a region is the area of the standard cells (tap
cells left out) and SRAMs whose centre lies in it, over the region's share
of the die area. The densities measured after placement are given below.

=============  ============  =================================  =================================
Region         Area          Density, 216 x 108 um (run r05)    Density, fixed outline
                                                                (r08)
=============  ============  =================================  =================================
West half      11,202 um2    59.8% (of 11,664 um2)              62.3%
South leg      5,601 um2     17.3% (of 5,832 um2)               18.0%
=============  ============  =================================  =================================

The r05 figures were taken on the 216 x 108 um outline, so they are shown
against that outline's region areas.

10.3 Neck
---------

The neck is the only link between the west half and the south leg. It carries
the merged P4 word with its controls and the shift controls from
``rate_match``. The segment shifters (P2 and P3) stay west of it, because the
three live segments between P2 and P4 need more tracks than the neck has
(section 12.6).

10.4 Pins
---------

The pin budget of each edge is given below. Pins sit on the horizontal layers
on the west and east edges and on the vertical layers on the south edge. The
east edge places its pins on M4 and M6 alternately, because one layer does
not have enough slots (section 12.7).

=======================  =========  =====  ========  ============================================
Edge                     Length     Pins   Layers    Ports
=======================  =========  =====  ========  ============================================
West                     105.84 um  521    M4, M6    ``otn_*``
East of the south leg    52.92 um   580    M4, M6    ``mb_*``
South                    211.68 um  124    M5, M7    APB, ``irq``, clocks, resets, test and scan
North, notch edges                  none
=======================  =========  =====  ========  ============================================

The pins of a group are spread evenly along their edge, and the layers
alternate from pin to pin. Each pin then takes the first track of its layer,
at or after its even position, that is at least two tracks from the previous
pin of that layer and clear of the straps of that layer by 0.100 um. The
strap bands that this leaves out are given below for each strap pair.

=====  ============  ==================================
Layer  Band width    Edges crossed by the straps
=====  ============  ==================================
M5     0.536 um      south
M6     0.904 um      west, east
M7     1.512 um      south
=====  ============  ==================================

The order of the pins is kept within each layer. Next to a strap band a pin
can move up to about 1.5 um, past pins of the other layer. A group that runs
past the end of its edge range stops the floorplan stage with an error.

10.5 Macros
-----------

The eight SRAMs stand in three columns flush with the north edge, SRAMs 5, 2
and 0 in the west column, 6, 3 and 1 in the middle and 7 and 4 in the east
column, listed from the north. Every macro is placed in MY, so its pins face
east into a 4.32 um channel, and the macros of a column abut. A column of
three macros is 100.8 um tall and leaves 5.04 um of the 105.84 um height at
the south edge, where rows of standard cells run under the array. SRAM i
holds bits 64i to 64i+63, so the word's bits run south to north through the
array, and the window and the shifters east of it keep that order along y.
The rotator stages then run on the vertical layers, which have the spare
tracks.

Write data reaches a column over the macros west of its channel on M6, and
read data leaves over the columns east of it. Each column is crossed by the
512 data nets and the addresses, which take about half of the M6 tracks over
a column of three macros and three quarters over the column of two, after
the grid and the router's reserve. The channels carry vias and
the hold delay cells of the SRAM inputs. The previous arrangement, two rows
of mirrored pairs, ordered the window along x and overflowed at global
route (run r04).

10.6 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins. Macro grids join the SRAMs' M4 supply pins. The M7 straps
take their tracks out of the M7 signal budget, and signals route on M1 to M7.
No strap enters the notch.

The DSP feeds the block from its M8 straps where they cross the block's M7
straps. Sign-off takes those crossings as the supply sources of each rail on a
25 um pitch, which gives 78 feed points per rail on the fixed outline. This is
an assumption about the chip grid and is stated in the integration notes. The
strap pitch is sized for the static IR drop budget of section 12.8.

The straps are given in the table below. Each strap is a VDD and VSS pair.

=====  ==========  ==========  ========  ==========
Layer  Direction   Width (um)  Pitch     Offset
=====  ==========  ==========  ========  ==========
M5     vertical    0.120       5.4 um    0.3 um
M6     horizontal  0.288       5.4 um    0.513 um
M7     vertical    0.544       8.1 um    2.0 um
=====  ==========  ==========  ========  ==========

The straps end one row inside the die edge, about 20 nm from the edge pins,
so a pin must not lie under a strap of its layer. The pin slots of section
10.4 already leave the straps out. Once the grid is built, any pin that still
lies within 0.100 um of a strap is moved along its edge, one track at a time,
to the nearest place clear of the straps and of the other pins of its layer.
If no such place lies within 100 tracks, the stage stops with an error. On
the fixed outline no pin had to move (floorplan stage of r07).

11 Clock Tree
=============

11.1 Targets
------------

Each clock port, ``scan_clk`` included, has an insertion delay target of
350 ps at SS, with a tolerance of 35 ps. Insertion delay is the mean arrival
at the sinks, and for ``clk_a`` and ``clk_b`` it is measured through the
multiplexer. Skew is at most 80 ps in every mode and at every corner, over all
sinks of that mode's clocks, flops and SRAM clock pins alike. In SHIFT and
CAPTURE that covers all scan flops of all trees, on ``scan_clk``.

If a trial tree misses the insertion delay target, the root or the trunk is
redesigned. The tolerance is not widened.

11.2 Insertion delay budget
---------------------------

The insertion delay is budgeted cell by cell at SS, as the table below shows.
SLVT clock cells are used where a part would otherwise miss its budget.

==============================  ==========
Part                            Budget
==============================  ==========
Port input buffer               20 ps
Root clock gate                 50 ps
Root OR gate                    70 ps
Trunk to the region             90 ps
Branches and leaf buffers       120 ps
Total                           350 ps
==============================  ==========

11.3 SRAM clock pins
--------------------

The SRAM clock pins hang on the register trees: ``rclk`` on the core tree and
``wclk`` on the ``clk_otn`` tree, balanced with the flops. Each pin has a
BUFx16f of its own beside it. Up to release 1.3 the eight ``rclk`` buffers
hang on a level of the free core tree, shared with its leaves across the
array, and arrive up to 43 ps after the target once routed. From release
1.4 on they hang on one driver in the middle of the SRAM array, below the
core root OR gate, which the balance treats as a group of its own. The
macro requires
50 ps of hold at each input (estimate, typical view only). This is met with
delay cells on the 640 timed SRAM inputs (80 per macro), and not by clocking
the SRAMs early.

11.4 Threshold voltage
----------------------

SLVT cells are at most 32% of the standard cells, with tap, fill and decap
cells left out of the count. This is the DSP's leakage budget. Leakage at SS
is several times that at the typical corner, where power is signed off, so
the standard-cell leakage is also reported at SS.

11.5 Skew and leaf balance
--------------------------

Release 1.2 plans the tree for at most 72 ps of skew in every mode, 8 ps
inside the limit of section 11.1, with the insertion delay target unchanged.
Release 1.1 reached 75.9 ps at SS in FUNC_HI. Its late end was the read
clock pins of ``u_sram_5`` and ``u_sram_6`` (392.2 and 391.2 ps) and its
early end ``u_ingress.drop_q`` (316.3 ps), a lone flop on a branch buffer.
Over the flops alone the skew was 56.6 ps. Release 1.2 takes three
measures:

* The leaf balance raises every leaf to within 25 ps of the target, where
  release 1.1 allowed 30 ps, and judges a leaf by the latest clock at its
  sinks. The latest clock at a ``clk_otn`` or ``pclk`` sink is ``scan_clk``,
  up to 7.3 ps later than the functional clock.
* A sink that hangs on a branch buffer gets its delay at its own clock pin,
  so that the branch below keeps its timing.
* The SRAM clock buffers are BUFx16f, where release 1.1 had BUFx12f, to
  bring the read clock pins closer to the flops.

From release 1.4 on, a sink that the tree builder leaves more than 50 um
(Manhattan) from its clock driver is moved onto a BUFx12 of its own beside
that driver, on the driver's input net, so that its long wire carries no
other load. In the layout of release 1.4 (run r19) this is one flop of
the free core tree, ``u_core_control.u_rate_ack_sync.stage_q[0]``, 78 um
from its leaf buffer. Without its own driver, its clock slew at TT was
60.88 ps against the 60 ps limit (run r18).

The tree builder inserts no dummy loads and clusters up to 20 sinks within
40 um. In release 1.1 its own search chose clusters of 10 to 20, and its
669 dummy loads drew 1.44 mW of the 9.9 mW of the clock tree. Clusters of
30 within 60 um gave fewer tree cells still, but their long leaf wires
were slower once routed, and the ingress inputs then took 570 more hold
cells at global routing.

12 Sizes and Margins
====================

The main sizes and margins are derived below. Figures that rest on the SRAM's
typical-only view, or on a cell area taken before synthesis, are marked as
estimates.

12.1 Word rate and client capacity
----------------------------------

The core sends one 512-bit word per core cycle. The client bits of a word are
the client bits C of a superframe (section 2.2) over its words. The figures
for the example profiles are given below.

==========  ==============  ==========  =========  ===========  ==================
Profile     Words per       Raw rate    C          Words/SF     Columns per
            second                                              ``clk_otn`` cycle
==========  ==============  ==========  =========  ===========  ==================
HI          1.0 x 10^9      512 Gb/s    42,112     100          0.914
LO          781.25 x 10^6   400 Gb/s    26,278     65           0.685
==========  ==============  ==========  =========  ===========  ==================

C over the words of a superframe gives the client bits per word of section
2.5. The last column is the ingress rate at the profile's capacity. Both
figures lie below one column per cycle, so the framer can feed either profile
at its capacity.

Because the capacity lies above the share, a core fed at the share stalls on
the empty buffer in about 214 ppm of its cycles at the HI profile and sends
999.8 words per 1,000 cycles. The throughput of one word per core cycle is
therefore measured with ingress at the profile's capacity.

12.2 Example profiles
---------------------

Each example profile of section 2.5 is derived from its share with a margin of
200 ppm. The smallest C that meets the margin is the share times 1.0002,
divided by the word rate and multiplied by the words per superframe, rounded
up. The pad bits of a superframe are M x k - 72 - C, and PAD_BASE and PAD_REM
are their quotient and remainder by M. The steps are given below.

==========  ==========  ==================  =========  ==========  ==========
Profile     Share       C needed            Pad bits   Split       Margin
==========  ==========  ==================  =========  ==========  ==========
HI          421.03      42,111.4,           9,016      25 x 360    214 ppm
            Gb/s        so 42,112                      + 16
LO          315.77      26,277.3,           6,930      64 x 108    226 ppm
            Gb/s        so 26,278                      + 18
==========  ==========  ==================  =========  ==========  ==========

The reset values are these figures. One client bit fewer at HI would leave
190 ppm, below the margin. Both profiles pass the rules of section 4.3 at
``BOUNDARIES`` = 1. The LO block of 520 bits is one byte longer than a word,
so its block starts step through every byte position of the word.

The margin covers a clock offset of 100 ppm between the framer and the core
and leaves 100 ppm to recover a backlog. Without it, a framer 100 ppm fast
against a profile at the share would fill the 128-word buffer in about 1.6 ms
at OTUC4 and then drop columns. With it, the buffer drains instead, and the
core stalls on the empty buffer (section 5.2).

12.3 Buffer depth and start level
---------------------------------

A rate switch stops the core from taking client bits, from the last word of
the superframe in progress leaving P1 to the first word of the new superframe
leaving P1. The steps of this stop are given below in cycles of the old and
the new core clock, with the path bounds of the three crossings that the
clock move passes (section 9.5). The matcher returns each credit at most 13
cycles after it samples the word, the round trip that the reset CREDIT_MAX of
16 covers (section 12.4), and acknowledges on the 64th cycle of its new clock
(section 6.2).

=================================================  ==============  =========  =========
Step                                               Cycles          HI to LO   LO to HI
=================================================  ==============  =========  =========
Last word from P1 through P2 to P4 and egress,     4 old           4.0 ns     5.1 ns
sampled by the matcher
Its credit returned and sampled by the block       13 old          13.0 ns    16.6 ns
Credit count at the limit, clock select changed    2 old           2.0 ns     2.6 ns
Old gate closes (select synchronizer and enable)   3 old           3.0 ns     3.8 ns
New gate opens (synchronizer of the old enable,    4 new           5.1 ns     4.0 ns
enable), first pulse of the new clock
Enable synchronized into the core,                 2 new           2.6 ns     2.0 ns
``mb_rate_sel`` changed
Matcher's acknowledge                              64 new          81.9 ns    64.0 ns
``mb_rate_ack`` synchronizer, RUN restored         2 new           2.6 ns     2.0 ns
First word of the new superframe through P0 and    4 new           5.1 ns     4.0 ns
P1
Path bounds of the select, disable and enable      3 x 1.0 ns      3.0 ns     3.0 ns
crossings
Stop                                               22 old, 76 new  122.3 ns   107.2 ns
Columns arriving at the OTUC3 rate (0.617 per ns)                  75.4       66.1
=================================================  ==============  =========  =========

With the framer order of section 6.3, columns arrive at the OTUC3 rate during
a switch in either direction, so a switch to FUNC_LO adds at most 76 columns
to the buffer and a switch to FUNC_HI at most 67.

The backlog adds to the words held when the switch begins. After a start these
are at most the start level, because the core reads at least as fast as the
columns arrive. From the ``clk_otn`` edge that takes the column that completes
BUF_START words, the write and the Gray write pointer take 2 ``clk_otn``
cycles, the pointer's synchronizer, its binary register and the fill register
4 core cycles, the start check 1 and the first word 4 more to leave P1. With
the 0.8 ns bound of the pointer crossing, these 2 ``clk_otn`` and 9 core
cycles are 12.0 ns in FUNC_HI and 14.5 ns in FUNC_LO, in which 9.9 columns
arrive at the OTUC4 rate in FUNC_HI and 9.0 at the OTUC3 rate in FUNC_LO. The
core therefore runs at most 10 words above BUF_START after a start, and since
its capacity lies only about 200 ppm above the share, the level falls only
slowly from there.

A switch to FUNC_LO that begins at the level of a start in FUNC_HI at the
OTUC4 share raises the level to BUF_START plus 10 and 75.4 words, and a
switch to FUNC_HI to BUF_START plus 9 and 66.1 words. The four words that the
core has read ahead during the stop are left out of this count, and they
cover the lag of the read pointer into ``clk_otn`` once reading resumes. The
testbench's ``switch`` run switches with this matcher from the level of a
start at the reset BUF_START and measures at the ports at most 110 columns
held in the block (buffer, read-ahead and pipeline) in a switch to FUNC_LO
and 106 in a switch to FUNC_HI, with no column dropped.

The backlog is recovered at the margin of the profile above the share less
the clock offset, at least 100 ppm (section 2.5), which is 61.7 columns per
ms at the OTUC3 share and 82.2 at the OTUC4 share. At 100 ppm a switch to
FUNC_LO is recovered in 1.22 ms and a switch to FUNC_HI in 0.80 ms. The reset
profiles leave 126 ppm in FUNC_LO and 114 ppm in FUNC_HI after an offset of
100 ppm, which recovers the two backlogs in 0.97 ms and 0.71 ms.

The bound on BUF_START comes from two switches 1 ms apart with a profile that
leaves only 100 ppm. Of the 75.4 columns of a switch to FUNC_LO from the
level of a start, 13.7 remain after 1 ms, and the switch back to FUNC_HI adds
66.1. The level then reaches BUF_START plus 89.9 words, 4.5 more than after
the first switch, so BUF_START can be at most 38, and the reset value of 32
leaves 6 words spare. FUNC_HI recovers the backlog of a switch to FUNC_HI
within 1 ms, so the next switch begins from the level of a start again.

The bound holds for a core that starts with at most BUF_START words waiting.
Columns that collect while RUN is 0 (up to 132, section 5.1) keep the level
above it and are recovered only at the margin, hence the wait of section 6.4
after such a start. In 1.25 ms, 100 ppm recovers 77 columns in FUNC_LO and
103 in FUNC_HI. 132 words then fall to 55 in FUNC_LO, which leaves room for
the 66.1 of a switch to FUNC_HI, and to 29 in FUNC_HI, below the 48 words
(38 plus 10) from which two switches fit.

12.4 Credit loop and timing budgets
-----------------------------------

The block's part of the credit loop is 3 core cycles (section 5.4), 8 cycles
inside the limit of 11. For one word per cycle the credits must also cover the
round trip. With the reset CREDIT_MAX of 16, the matcher can take up to
13 cycles from sampling a word to returning its credit before the credit
count limits the rate.

The port budgets and the time that each leaves inside the block are given
below. The external delay counts from the mean clock arrival at the
registers, and the time left is the period less the external delay and the
setup uncertainty. The egress and credit budgets in FUNC_LO are the same 40%
and 45% of the period as in FUNC_HI.

=====================  =========  ======================  ======================
Ports                  Clock      External delay          Left in the block
=====================  =========  ======================  ======================
``otn_*`` in           clk_otn    500 ps                  578 ps
``mb_credit``,         core       450 ps (FUNC_HI),       520 ps (FUNC_HI),
``mb_rate_ack`` in                576 ps (FUNC_LO)        666 ps (FUNC_LO)
``mb_*`` out           core       400 ps (FUNC_HI),       570 ps (FUNC_HI),
                                  512 ps (FUNC_LO)        730 ps (FUNC_LO)
APB and ``irq``        pclk       2.0 ns in and out       2.85 ns
``scan_in``,           scan_clk   2.0 ns in and out       7.7 ns
``scan_out``
=====================  =========  ======================  ======================

The SRAM read into the R0 register has 730 ps left at FUNC_HI (estimate). This
takes the macro's clock-to-output of 218 ps from its typical view with the 10%
derate of a typical-only view, and the setup uncertainty of ``clk_a``.

12.5 Area and outline
---------------------

Before synthesis, about 48,000 cells were taken as about 6,000 um2 of
standard cells, an average of 0.125 um2 per cell. The eight SRAMs of
8.36 x 33.6 um add 2,247 um2. The 8,247 um2 at 48% utilization needed about
17,180 um2, and the first outline, an L in a 216 x 108 um bounding box with
17,496 um2, gave 47.1% at that estimate. Runs r02 to r05 used that outline.

The outline was fixed at RTL freeze from the frozen sources of commit c9c5fcd
(section 14). Their scan netlist has 5,679.7 um2 of standard cells at the
floorplan stage, and the SRAMs 2,247.2 um2, 7,926.9 um2 together. At 48% this
needs a core of 16,514 um2. The core is the L inset by one row (0.27 um), so
a 2:1 bounding box of height h has a core of 1.5 h^2 - 1.62 h um2, and 48%
gives h = 105.47 um. The height must be a multiple of both the row height
and the M4 pitch, which is a 2.16 um grid, and the nearest such outline at or
under 48% is 211.68 x 105.84 um. Its L has 16,803 um2 of die and 16,632 um2
of core, at 47.7%, and its bounding box has 22,404 um2. The floorplan stage
on this outline reports the same figures:

.. code-block:: text

   [INFO FLW-0102] Cells 5679.7 um2, SRAMs 2247.2 um2, L 16632.0 um2, utilization 47.7%

The west half has 11,202 um2 and the south leg 5,601 um2. With the south leg
at about 20%, the west half holds about 61%, since the SRAMs and the datapath
sit there.

12.6 Neck tracks
----------------

The 52.92 um neck crosses 1,102 M4 tracks (48 nm pitch) and 826 M6 tracks
(64 nm pitch), 1,928 in all. The ten M6 strap pairs that cross the neck each
span 0.672 um and, with a wire's half width and spacing on either side, take
12 M6 tracks, 120 in all. The router keeps 25% of each layer's tracks free,
which leaves roughly 1,360 tracks for signals.

The merged P4 word with its controls is about 580 nets, 30% of the raw
tracks, and the shift controls from ``rate_match`` add about 100 more, 35% in
all. The three live segments between P2 and P4 would be about 1,540 nets,
80% of the raw tracks and more than the roughly 1,360 usable ones.

12.7 East edge pins
-------------------

The east edge of the south leg holds 580 pins: ``mb_data`` (512), ``mb_start``
(64), ``mb_valid``, ``mb_credit``, ``mb_rate_sel`` and ``mb_rate_ack``. Pins
of one layer are at least two tracks apart (section 10.4). On M4, which
carries no strap at this edge, two tracks are 96 nm, and the 52.92 um edge
gives at most 551 slots, fewer than the pins. On M6 two tracks are 128 nm.
The ten M6 strap bands of 0.904 um take 9.04 um of the edge, and the other
43.88 um give 342 slots. Alternating M4 and M6 puts 290 pins on each layer,
against 551 slots on M4 and 342 on M6. Because the pins are first spread
evenly, the pins of one layer lie about 0.18 um apart, which is more than the
two tracks that they need.

12.8 Static IR drop
-------------------

Each rail may drop 3% of its supply from the M8 crossings of section 10.6 to
the cells. Sign-off takes the power of the sustained FUNC_HI workload on the
final netlist at the typical corner, 0.7 V, where 3% is 21 mV. Each SRAM
counts its Liberty power and 1.5 mW more. The 3% is shared with the chip grid
above the M8 crossings, and the block keeps 2.2% of it (Romblon-PSF
Integration Notes, section 4.2).

The M7 strap pitch of 8.1 um was set on the 216 x 108 um outline. There the
routed block (run r05) drew 90.0 mW, of which 54.2 mW are the SRAMs, and
dropped 1.72% on VDD and 1.95% on VSS. The kit's SRAM model carries far more
internal power than the 1.5 mW of each SRAM that the budget assumes, so these
figures are pessimistic estimates. The fixed outline keeps the same straps
and feed pitch over a smaller area. Its power and drop from the signed-off
run r08 are given below.

=========  ==================  ====================  ==================
Figure     216 x 108 um (r05)  Fixed outline         Limit
                               (r08)
=========  ==================  ====================  ==================
Power      90.0 mW             89.5 mW               none
VDD drop   1.72%               1.59%                 2.2% (block share)
VSS drop   1.95%               2.08%                 2.2% (block share)
=========  ==================  ====================  ==================

13 Scan
=======

13.1 Chains
-----------

The block has 16 scan chains, from ``scan_in`` to ``scan_out``. Shift runs in
SHIFT (``test_mode`` = 1, ``scan_en`` = 1) with ``scan_clk`` on every root.
The chains hold the 6,481 functional scan flops in lengths that differ by at
most one flop: one chain of 406 flops and fifteen of 405. A pattern then
takes 406 shift cycles, where release 1.1, whose chains each stayed on one
root, took 503.

The flops are taken root by root in the order below, and the list is cut
into the 16 chains. A chain therefore passes from one root to the next at
the positions that the table gives, release 1.2 counts included.

===================  =====  =====================================
Root                 Flops  Chains
===================  =====  =====================================
clk_a select branch  7      0
clk_b select branch  7      0
pclk                 298    0
clk_otn              645    0 (last 94), 1 (405), 2 (first 146)
core                 5,524  2 (last 259), 3 to 15
===================  =====  =====================================

13.2 Lockup latches
-------------------

Where a chain passes from one root to another, a lockup latch stands on the
launching side. It is a DLLx1 cell, open while its clock is low, clocked
from the leaf net of the last flop on the launching root and placed beside
that flop. The latch holds the shifted bit through the high phase of the
launching clock, so the next root may clock its first flop up to half a
``scan_clk`` period later without a hold miss. Chain 0 holds three latches
and chain 2 one, so the block has four, named ``scan_lockup_CHAIN_RUN``.

A synchronizer's first stage may feed only its second stage. The last flop
of a chain and the flop ahead of each lockup latch are therefore never a
first stage. The chain tracers of the floorplan check and of the scan
simulations pass through the latches.

13.3 Order after the clock tree
-------------------------------

The chains are first stitched after global placement, in the order of the
clock gates, so that placement sees them. Once the clock tree is built they
are stitched again, before any hold repair. Each root's flops are then taken
in the order of a walk down its tree. A chain finishes the leaves below a
branch buffer before it leaves that buffer, the children of a buffer are
taken latest clock first, and the flops of a leaf nearest first. The
buffers that served an SI pin alone drive nothing after the restitch, and
are removed at the start of global routing, after the hold repair of the
clock tree stage.

The hold of a shift path at FF is set by the 5% derates on the part of the
two clock paths that is not shared, and by the 10 ps hold uncertainty. A
step within a leaf shares the whole path, and a step between two leaves of
one branch shares all but the leaf buffers. In release 1.1, whose chains
were stitched before the tree, 427 hold cells stood on scan inputs. The
order after the tree is meant to bring them to at most 50, of which the
chain heads, under the 0 ps minimum input delay of ``scan_in``, take about
16.

13.4 Capture
------------

Capture runs in CAPTURE (``test_mode`` = 1, ``scan_en`` = 0), and each
capture pulse is a ``scan_clk`` pulse on all roots. ``test_mode`` stays at 1
for the whole pattern, so the functional clock gates of the roots stay closed.

CAPTURE is a timing mode of its own. It times every functional path on
``scan_clk`` with setup and hold checks, so the crossings of section 9.5,
which have no hold check in the functional modes, are timed as paths between
flops of one clock, and no crossing bound applies. The functional ports are
timed against ``scan_clk`` at 2.0 ns in and out, like the scan ports. The
flow's own constraints run ``scan_clk`` on every root with ``scan_en`` free,
so capture paths are repaired together with the functional ones. Sign-off
holds ``scan_en`` by case analysis in every mode, so the paths from
``scan_en`` are timed in the flow constraints alone, at the 2.0 ns budget of
the scan ports.

A load, capture and unload simulation of the routed netlist
(``scripts/scan_capture.sh``) shifts a pattern into all 16 chains, applies
one capture pulse and shifts the result out. Every scan flop must unload the
value at its D input before the pulse, or its loaded value if its clock gate
was closed.

14 RTL Freeze
=============

The RTL and the SRAM model are frozen at commit c9c5fcd. From then on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit, and line and branch coverage runs in CI with every
change. The first full pass (run r05) called for no RTL change.

Release 1.1 added IRQ_STATUS (section 4.5) as a functional ECO on the
routed 1.0 database, with its RTL and testbench changes kept as patches. For
release 1.2 those patches are merged into the RTL and the testbench, which
is the one change of the RTL since the freeze.

15 Spare Cells
==============

Spare cells let a later fix be made in the metal layers alone. They are
created after global placement, one group on each point of a 17.28 um grid
over the L, leaving out points within 3 um of the SRAMs and of the west,
south and north die edges, and within 6 um of the east edge and the
notch. This gives 44 groups of the cells below, all RVT but the tie.

============  ============================  ==========  =====
Kind          Cell                          Per group   Total
============  ============================  ==========  =====
NAND2         NAND2x1_ASAP7_75t_R           2           88
NOR2          NOR2x1_ASAP7_75t_R            2           88
Inverter      INVx1_ASAP7_75t_R             2           88
Buffer        BUFx2_ASAP7_75t_R             1           44
AO22          AO22x1_ASAP7_75t_R            1           44
Flop          DFFHQNx1_ASAP7_75t_R          1           44
Tie low       TIELOx1_ASAP7_75t_L           1           44
============  ============================  ==========  =====

The 440 cells take 43.0 um2. The kit has no 2:1 multiplexer cell, so an
AO22 with an inverter stands in for one. Every input of a group, the flop's
D and clock pins included, is tied to its tie cell, and the outputs are
left open. The gates and the tie cell are dont_touch. The flop is left free,
because a dont_touch flop stops the clock tree builder, and it stays off
the chains and off the trees. A plain flop has no scan input, so a register
that a metal-only fix builds from a spare flop is not on a chain.

Every spare cell is named ``spare_GROUP_KIND``. The floorplan check, the
clock tree balance and the clock latency check pass over flops of that
name, and the scan target counts the functional flops alone. The place of
each group is given in the integration notes.

16 Release 1.2 Implementation
=============================

Release 1.2 keeps the function of release 1.1, its outline and every pin,
and is a new placement, clock tree and routing of the merged RTL. Its
targets and the measure taken for each are given below, with the figure of
release 1.1 (run r11) that each is meant to move.

==============================  ==========  ===========  ================================================
Figure                          1.1 (r11)   1.2 target   Measure
==============================  ==========  ===========  ================================================
Setup at SS, FUNC_HI            +4.4 ps     >= +10 ps    repair margin of 30 ps at global routing, where
                                                         1.1 had 5, and larger scan flops free for repair
                                                         from then on
Hold, every mode and corner     +6.8 ps     >= +6.8 ps   hold margins unchanged
Clock skew                      75.9 ps     <= 72 ps     leaf balance of section 11.5
Hold cells                      1,867       <= 1,450     chains stitched along the tree (section 13.3),
                                                         and hold cells taken out after routing where
                                                         their paths keep 11 ps without them
Hold cells on scan inputs       427         <= 50        chains stitched along the tree
Scan chain length               7 to 503    405 or 406   balanced chains with lockup latches (section 13)
Power, FUNC_HI workload         89.48 mW    <= 89.0 mW   no dummy loads in the tree (section 11.5)
Standard-cell area              6,254.6     <= 6,300     spare cells (section 15) within the hold cells
                                um2         um2          and dummy loads removed
==============================  ==========  ===========  ================================================

The setup miss of release 1.1 lay on the paths from the coarse rotator's
amount register (``g_coarse[0].amount``, loaded from ``p1_amount``) to
``g_coarse[0].coarse`` in ``u_pad_insert``, west of the neck. Their slack
fell from +21.9 ps at global routing to -18.9 ps after detailed routing, and
the ECO met them with 4.4 ps to spare. Each amount bit is launched by an
SDFHx1 flop and drives about 220 loads through three BUFx10 in series, and
the input slews on that chain reach 233 ps. The scan flops are barred from
synthesis, and release 1.1 also barred them from every repair, so no repair
could size the launching flop. From global routing on, the SDFHx2 to SDFHx4
cells are free to the repair, and its 30 ps margin covers most of the loss
at detailed routing.

The SI nets switch with the functional data, because each SI pin hangs on
the QN net of the flop ahead of it, but the hold cells on them draw only
0.08 mW in release 1.1. The power is in the clock tree: 7.94 mW in its
buffers and 1.44 mW in the dummy loads of the tree builder.

The release run r13 met every target of the table but the hold cells on
scan inputs, which came to 55. Its figures are listed below.

==============================  ===========  ===========
Figure                          1.2 target   1.2 (r13)
==============================  ===========  ===========
Setup at SS, FUNC_HI            >= +10 ps    +37.0 ps
Hold, every mode and corner     >= +6.8 ps   +7.9 ps
Clock skew                      <= 72 ps     58.5 ps
Hold cells                      <= 1,450     1,446
Hold cells on scan inputs       <= 50        55
Scan chain length               405 or 406   405 and 406
Power, FUNC_HI workload         <= 89.0 mW   84.56 mW
Standard-cell area              <= 6,300     6,023.7
                                um2          um2
==============================  ===========  ===========

17 Release 1.3
==============

Release 1.3 keeps the outline, pins, flow and targets of release 1.2 and
mends six faults of its RTL. The mends are listed below with the section
that gives the behaviour now.

==========================================  ==============================================  ==========
Fault of release 1.2                        Mend                                            Section
==========================================  ==============================================  ==========
A switch after CREDIT_MAX was raised while  the core takes its credit limit only during a   4.3, 5.3
the core was stopped waited for credits     core reset
that the matcher never granted
The reset BUF_START of 64 dropped columns   BUF_START resets to 32, and its bound is        4.1, 6.4,
in a switch with the slowest legal          derived from the stop of a switch               12.3
acknowledge
Two UNDERFLOW or CREDIT_OVF pulses within   each event waits in the core until ``pclk``     9.5
one ``pclk`` period were lost               takes it by request and acknowledge
The first superframe could start one word   the fill leaves out the word read on the same   5.2
before BUF_START words were written         edge
SWITCH_DONE was lost when the switch that   a record of FUNC_LO during the reset sets it    7
``presetn`` requested ended during the      after the release
reset
A credit dropped at a limit of 0 still      only a counted credit is spent                  5.3
released a word and wrapped the count
==========================================  ==============================================  ==========

The release run r16 gave the figures below against the targets of
section 16. It misses the skew and hold cell targets, which r13 met, and
meets the scan input hold cell target, which r13 missed.

==============================  ===========  ===========  ===========
Figure                          1.2 target   1.2 (r13)    1.3 (r16)
==============================  ===========  ===========  ===========
Setup at SS, FUNC_HI            >= +10 ps    +37.0 ps     +70.7 ps
Hold, every mode and corner     >= +6.8 ps   +7.9 ps      +8.9 ps
Clock skew                      <= 72 ps     58.5 ps      76.8 ps
Hold cells                      <= 1,450     1,446        1,580
Hold cells on scan inputs       <= 50        55           39
Scan chain length               405 or 406   405 and 406  405 and 406
Power, FUNC_HI workload         <= 89.0 mW   84.56 mW     84.74 mW
Standard-cell area              <= 6,300     6,023.7      6,036.9
                                um2          um2          um2
==============================  ===========  ===========  ===========

18 Release 1.4
==============

Release 1.4 keeps the RTL, outline, pins and targets of release 1.3 and is
a new layout of it. The flow gives the SRAM read clocks a driver of their
own (section 11.3) and a clock sink far from its driver a driver of its
own (section 11.5), routes the ECO through overflow and repeats an ECO
round while hold at FF is under 7 ps. The release run r19 gave the figures
below against the targets of section 16. It meets the skew target, which
release 1.3 missed, and misses the hold cell target by more than release
1.3 did.

==============================  ===========  ===========  ===========
Figure                          1.2 target   1.3 (r16)    1.4 (r19)
==============================  ===========  ===========  ===========
Setup at SS, FUNC_HI            >= +10 ps    +70.7 ps     +45.2 ps
Hold, every mode and corner     >= +6.8 ps   +8.9 ps      +10.0 ps
Clock skew                      <= 72 ps     76.8 ps      58.5 ps
Hold cells                      <= 1,450     1,580        1,784
Hold cells on scan inputs       <= 50        39           41
Scan chain length               405 or 406   405 and 406  405 and 406
Power, FUNC_HI workload         <= 89.0 mW   84.74 mW     84.70 mW
Standard-cell area              <= 6,300     6,036.9      6,053.8
                                um2          um2          um2
==============================  ===========  ===========  ===========
