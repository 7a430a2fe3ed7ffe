====================
PURUS-MLP interface
====================

PURUS-MLP (``mlp_top``) meets the four LPDDR6 PHYs on its south edge, the
memory controller's core logic on its north edge, and the AXI4-Lite bus and
the test controller on its west edge. The design behind these ports is
explained in the PURUS-MLP specification, and the ports of ``mlp_lane`` are
listed at the end for integration.

Every port is sampled and launched on the rising edge of its clock. Budgets are
the outside delay as a share of that clock's period, counted from the mean
clock arrival at the port registers. The drivers and loads assumed at the pins
are derived in the PURUS-MLP specification, section Port budgets, drivers and
loads. In the tables N is a lane (0 to 7) and C a channel (0 to 3), and lane N
is bank N%2 of channel N/2.

Ports of mlp_top
================

DFI and PHY, lane N
-------------------

These sit on the south edge inside lane N's span, with the clock and reset
pins between the write and read groups.

=====================  ===  =====  ============  =====  ======
Port                   Dir  Width  Clock         Edge   Budget
=====================  ===  =====  ============  =====  ======
``dfiN_wrdata``        out  144    lane clock N  south  65%
``dfiN_wrdata_en``     out  1      lane clock N  south  65%
``dfiN_rddata``        in   144    lane clock N  south  65%
``dfiN_rddata_valid``  in   1      lane clock N  south  65%
``laneN_rate_lo``      out  1      lane clock N  south  65%
``laneN_rate_ack``     in   1      asynchronous  south  none
``laneN_hi_clk``       in   1      clock         south  none
``laneN_lo_clk``       in   1      clock         south  none
``laneN_rst_n``        in   1      asynchronous  south  none
=====================  ===  =====  ============  =====  ======

The lane clock N is ``laneN_hi_clk`` or ``laneN_lo_clk``, whichever the lane
runs on (SDC names ``lane_hi_N`` and ``lane_lo_N``). ``laneN_rate_lo`` is 1
while the lane runs on the lo clock. ``laneN_rate_ack`` is a level from the PHY,
1 while the PHY's DFI side runs at the lo rate.

Write and tag, lane N
---------------------

These sit on the north edge above lane N.

==============  ===  =====  ========  =====  ======
Port            Dir  Width  Clock     Edge   Budget
==============  ===  =====  ========  =====  ======
``wrN_valid``   in   1      core_clk  north  45%
``wrN_ready``   out  1      core_clk  north  45%
``wrN_data``    in   256    core_clk  north  45%
``wrN_meta``    in   6      core_clk  north  45%
``tagN_valid``  in   1      core_clk  north  45%
``tagN_ready``  out  1      core_clk  north  45%
``tagN_id``     in   8      core_clk  north  45%
==============  ===  =====  ========  =====  ======

Line, channel C
---------------

These sit on the north edge above channel C.

===============  ===  =====  ========  =====  ======
Port             Dir  Width  Clock     Edge   Budget
===============  ===  =====  ========  =====  ======
``lineC_valid``  out  1      core_clk  north  45%
``lineC_ready``  in   1      core_clk  north  45%
``lineC_data``   out  512    core_clk  north  45%
``lineC_id``     out  8      core_clk  north  45%
``lineC_meta``   out  12     core_clk  north  45%
``lineC_flags``  out  8      core_clk  north  45%
===============  ===  =====  ========  =====  ======

Core, AXI4-Lite and test
------------------------

``core_clk`` and ``core_rst_n`` sit at the centre of the north edge, and the
rest on the west edge.

================  ===  =====  ============  =====  ======
Port              Dir  Width  Clock         Edge   Budget
================  ===  =====  ============  =====  ======
``core_clk``      in   1      clock         north  none
``core_rst_n``    in   1      asynchronous  north  none
``cfg_clk``       in   1      clock         west   none
``cfg_rst_n``     in   1      asynchronous  west   none
``axil_awvalid``  in   1      cfg_clk       west   50%
``axil_awready``  out  1      cfg_clk       west   50%
``axil_awaddr``   in   12     cfg_clk       west   50%
``axil_wvalid``   in   1      cfg_clk       west   50%
``axil_wready``   out  1      cfg_clk       west   50%
``axil_wdata``    in   32     cfg_clk       west   50%
``axil_wstrb``    in   4      cfg_clk       west   50%
``axil_bvalid``   out  1      cfg_clk       west   50%
``axil_bready``   in   1      cfg_clk       west   50%
``axil_bresp``    out  2      cfg_clk       west   50%
``axil_arvalid``  in   1      cfg_clk       west   50%
``axil_arready``  out  1      cfg_clk       west   50%
``axil_araddr``   in   12     cfg_clk       west   50%
``axil_rvalid``   out  1      cfg_clk       west   50%
``axil_rready``   in   1      cfg_clk       west   50%
``axil_rdata``    out  32     cfg_clk       west   50%
``axil_rresp``    out  2      cfg_clk       west   50%
``irq``           out  1      cfg_clk       west   50%
``scan_clk``      in   1      clock         west   none
``scan_en``       in   1      scan_clk      west   none
``test_mode``     in   1      static        west   none
``scan_in``       in   208    scan_clk      west   none
``scan_out``      out  208    scan_clk      west   none
================  ===  =====  ============  =====  ======

Every port is registered at the edge except ``lineC_ready``, which pops the
line buffer in the same cycle. ``test_mode`` is held at 0 in functional use.
Lane N's scan chains are bits 20N to 20N+19 of ``scan_in`` and ``scan_out``,
and the top's own chains are bits 160 to 207.

Handshakes
==========

Valid and ready
---------------

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. The source holds valid and its payload from the cycle it
raises valid until the transfer. Ready may rise and fall at any time, and
valid must never wait for ready. ``wrN_ready`` and ``tagN_ready`` are
registered outputs. ``lineC_ready`` is the only input that acts in the same
cycle.

``wrN_ready`` is high while the top holds a write credit for lane N, lane N's
link is up, no rate switch is in progress for the lane and the core side is out
of reset. One transfer is one burst. The lane's link comes up after a reset
only when both of its sides have finished their reset handshake and
``laneN_rate_ack`` equals ``laneN_rate_lo``, and after a lane reset it stays
down for at least six core cycles. A write accepted shortly before the link
falls may reach the lane while the link is down, and is then discarded like
any write not yet driven on DFI.

``tagN_ready`` is high while lane N accepts tags (its link is up, its quiet
window has passed and any poisoned tags have drained), bank N%2 of its channel
has a free slot, fewer than 32 of the lane's tags are outstanding, no rate
switch is in progress for the lane and the core side is out of reset. A tag is
outstanding from its acceptance until its line is complete in the bank. A tag
that reaches the lane while its link is down or its quiet window runs comes
back as a poisoned line (section Lines). One tag stands for one line, read as
two consecutive bursts on the lane's sub-channel. The memory controller must
not send a read to the DRAM before its tag has been accepted, since read data
that finds no outstanding tag is dropped.

``lineC_valid`` is high while a complete line waits at the head of channel C's
buffer. Lines leave in the order in which their tags were accepted on the
channel, over both lanes. When the two lanes of a channel accept a tag in the
same cycle, the even lane's tag counts as the earlier one. Lines of different
IDs are not reordered.

DFI
---

A write burst is driven as two half-bursts in consecutive lane cycles, half 0
first, with ``dfiN_wrdata_en`` high in both. Bursts may follow back to back.
The lane's fixed write latency, for which the PHY's write latency is
programmed, is given in the PURUS-MLP specification, section Lane pipeline.

A read burst arrives as two consecutive cycles of ``dfiN_rddata_valid``, half 0
first, and bursts may follow back to back. The PHY cannot be stalled, and the
lane never refuses read data. It pairs the halves within each run of
consecutive valid cycles, half 0 first. A half left alone at the end of a run
is dropped and not counted anywhere, and the pairing starts afresh with the
next valid cycle. After the lane side leaves reset, the lane pairs no half
until it has seen a cycle without ``dfiN_rddata_valid``. The valid cycles
before that one, the tail of a run that streamed through the release, are
discarded and not counted.

The rate handshake with the PHY is given in the PURUS-MLP specification,
section Rate switch. At the ports, ``laneN_rate_lo`` changes once per switch
while the lane's write and read traffic is drained, and the top keeps the
lane's ports closed until ``laneN_rate_ack`` equals ``laneN_rate_lo``. A lane
reset returns ``laneN_rate_lo`` to 0, as the PHY returns to the hi rate with
the same reset.

Codeword and half-bursts
========================

Layout
------

===============  ========================================
Field            Bits
===============  ========================================
payload[261:0]   ``{meta[5:0], data[255:0]}``
codeword[271:0]  ``{check[9:0], meta[5:0], data[255:0]}``
half 0           ``codeword[135:0]``
half 1           ``codeword[271:136]``
DFI half-burst   ``{crc8[7:0], half[135:0]}``
===============  ========================================

So ``dfiN_wrdata[135:0]`` carries the half and ``dfiN_wrdata[143:136]`` its
CRC, and ``dfiN_rddata`` alike.

CRC-8
-----

The CRC has polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00, no
reflection and no final XOR. It is computed over the 136 bits of the half, fed
from bit 135 down to bit 0. For each bit b, the feedback is ``crc[7] ^ b``, the
register shifts left by one, and 0x07 is XORed in when the feedback is 1.

================  ====
Half (136 bits)   CRC
================  ====
all zero          0x00
only bit 0 set    0x07
only bit 1 set    0x0E
only bit 135 set  0x15
all ones          0x1B
================  ====

SEC-DED
-------

The host code is an extended Hamming code over the 262 payload bits, with 10
check bits. Payload bit i (0 to 261) has the 9-bit column value H(i), the i-th
integer (counting from 0) of the increasing sequence of integers of 3 and more
that are not powers of two: H(0) = 3, H(1) = 5, H(2) = 6, H(3) = 7, H(4) = 9,
and so on to H(261) = 271.

* ``check[j]`` for j = 0 to 8 is the XOR of the payload bits i whose H(i) has
  bit j set.
* ``check[9]`` is the XOR of all 262 payload bits and ``check[8:0]``, so the
  whole codeword has even parity.

================  ==========
Payload           check[9:0]
================  ==========
all zero          0x000
only bit 0 set    0x203
only bit 261 set  0x10F
all ones          0x3FF
================  ==========

On a read, s[8:0] is the check recomputed from the received payload XOR the
received ``check[8:0]``, and p is the XOR of all 272 received bits.

=  =====================  ========================================
p  s                      Result
=  =====================  ========================================
0  0                      clean
1  0                      corrected, ``check[9]`` was wrong
1  a power of two 2^k     corrected, ``check[k]`` was wrong
1  H(i)                   corrected, payload bit i is flipped back
1  any other (above 271)  uncorrectable
0  not 0                  uncorrectable (double error)
=  =====================  ========================================

An uncorrectable burst passes its payload unchanged. A CRC error flags its
half, and the half's bits still go through the SEC-DED decode. For example, a
burst whose payload bit 1 arrives flipped has s = 5 and p = 1, so bit 1 is
flipped back and the burst is flagged corrected.

Lines
=====

A line is two bursts of one tag on one lane, 64 bytes and their metadata.

===============  ================================================================
Port             Content
===============  ================================================================
``lineC_data``   ``[255:0]`` first burst, ``[511:256]`` second burst
``lineC_meta``   ``{meta1[5:0], meta0[5:0]}``, the metadata of the two bursts
``lineC_id``     the ID given with the tag
``lineC_flags``  ``{ecc_uncorrectable[1:0], ecc_corrected[1:0], crc_error[3:0]}``
===============  ================================================================

The ECC flag bit index is the burst (0 first). The CRC flag bit index is the
half-burst in arrival order (0 to 3). Corrected and uncorrectable are never both
set for one burst, except in a poisoned line.

A poisoned line has data 0, meta 0, flags 0xFF and its own ID, a combination
that cannot occur otherwise. A line is poisoned in these cases:

* a lane reset catches its tag outstanding, including a line whose first
  burst already arrived,
* its tag reaches the lane while the lane's link is down or its quiet window
  runs (a tag accepted just before or during a lane reset).

Poisoned lines of a lane leave in their order, ahead of every line of a tag
accepted later. Read data that the PHY returns while they drain is dropped
and counted as unexpected. Poisoned bursts are not counted in any lane
counter and raise no event.

Registers
=========

Access
------

The block is an AXI4-Lite slave on ``cfg_clk`` with 12-bit byte addresses and
32-bit data. Address bits [1:0] and ``axil_wstrb`` are ignored, so every write
writes the whole word. The block holds one write address, one write data and
one read address, each in a register whose ready (``axil_awready``,
``axil_wready``, ``axil_arready``) is high while the register is empty. A
write's address and data can therefore be taken in different cycles. The block
serves one access at a time. A write starts once both its address and its data
are held, and a held write goes before a held read. An access that waits
behind another starts once that one's response has been taken.

The handshake of a read is the ``cfg_clk`` edge at which its address is taken,
and that of a write is the edge at which the later of its address and data is
taken. With the block idle, ``axil_bvalid`` or ``axil_rvalid`` rises at the
edge given below, counted from the handshake. A lane register access travels
to its lane over the core_clk register bus, one channel a core cycle.

======================================================  ====================
Access                                                  Response rises at
======================================================  ====================
local register, except a write to ``RATE_SWITCH``       first edge
lane register, refused before the register bus is up    first edge
write to ``RATE_SWITCH``                                fourth edge
lane register of channel C, register bus up             (5 + C)th edge
======================================================  ====================

Responses are OKAY (0b00) or SLVERR (0b10), and a read with SLVERR returns 0.
A lane register access gets SLVERR until the register bus is up, which is two
core cycles after the top's core logic leaves reset. Unmapped addresses
respond OKAY, read 0 and ignore writes.

Map
---

==============  ===============  ======  ==========  =================================================
Address         Name             Access  Reset       Content
==============  ===============  ======  ==========  =================================================
0x000           ``ID``           RO      0x4D4C5001  identification
0x004           ``IRQ_STATUS``   W1C     0           bit 4N+k: lane N raised event k
0x008           ``IRQ_ENABLE``   RW      0           bit 4N+k enables bit 4N+k of ``IRQ_STATUS``
0x00C           ``RATE_STATUS``  RO      see below   rate, switch and link state of each lane
0x010           ``RATE_SWITCH``  WO      none        starts rate switches, reads 0
0x100 + 0x40 N  lane N window    below   below       lane N's registers, word a at 0x100 + 0x40 N + 4a
==============  ===============  ======  ==========  =================================================

The events k of lane N are 0 for a burst with any CRC error, 1 for a corrected
burst, 2 for an uncorrectable burst and 3 for an unexpected burst. ``irq`` is
registered and is high one ``cfg_clk`` cycle after any bit of ``IRQ_STATUS &
IRQ_ENABLE`` is set. ``IRQ_STATUS`` and ``IRQ_ENABLE`` are reset by
``cfg_rst_n``.

=======  =======================================
Bits     ``RATE_STATUS``
=======  =======================================
[7:0]    lane N runs on the lo clock
[15:8]   a rate switch is in progress for lane N
[23:16]  the PHY of lane N reports the lo rate
[31:24]  lane N's link is up
=======  =======================================

A write to ``RATE_SWITCH`` starts a switch for each lane N whose bit N of
``[7:0]`` is set, to the lo rate if bit 8+N is 1 and to the hi rate if it is
0. The write is answered only once the switch state of every lane that it
started has reached ``RATE_STATUS`` (section Access gives the edge), so a
``RATE_STATUS`` read issued after the response sees bit 8+N set for each such
lane N until its switch ends. A write that is ignored for some or all of its
lanes is answered at the same edge. Writes that meet a switch or a reset are
listed in section Where requests meet.

During a core reset and for about two core cycles after it, bits [7:0] and
[23:16] of ``RATE_STATUS`` read 0 for every lane, because their synchronizers
in the lanes are reset too. They are valid once the lane's link bit is set.

Lane registers
--------------

Each lane has 16 words in its window. Words 6 to 15 read 0 and ignore writes.
The lane registers live in the lane's core side, so a core reset clears them
and a lane reset or cfg reset does not.

====  =====================  ==================  =====  ==================================================
Word  Name                   Access              Reset  Content
====  =====================  ==================  =====  ==================================================
0     ``CRC_ERRORS``         RO, a write clears  0      half-bursts with a CRC error
1     ``ECC_CORRECTED``      RO, a write clears  0      bursts corrected
2     ``ECC_UNCORRECTABLE``  RO, a write clears  0      bursts uncorrectable
3     ``UNEXPECTED``         RO, a write clears  0      read bursts dropped for want of an outstanding tag
4     ``QUIET_WINDOW``       RW [15:0]           256    quiet lane cycles needed before tags after a reset
5     ``STATUS``             RO                  none   lane state, below
====  =====================  ==================  =====  ==================================================

The counters are 32 bits wide and saturate at 0xFFFFFFFF. They count every
burst popped from the lane's read FIFO, whether it is delivered or dropped as
unexpected. ``CRC_ERRORS`` counts half-bursts, so a burst with both halves in
error adds 2. Poisoned bursts count nothing, and bursts that arrive while
either side of the lane is in its reset handshake, or that the lane does not
pair (section DFI), are discarded without being counted. The rule for
``QUIET_WINDOW`` is given in the PURUS-MLP specification, section Quiet
window.

======  =============================================================
Bits    ``STATUS``
======  =============================================================
[0]     the lane runs on the lo clock
[1]     the PHY reports the lo rate
[2]     the link is up
[3]     the lane accepts tags (section Handshakes), and it reads 0 also while
        the top holds the lane's rate switch request, from the end of the
        drain until the ports reopen; it is registered, so it follows bits 2
        and 4 one core_clk cycle later
[4]     the quiet window has passed since the link last came up
[13:8]  tags outstanding (0 to 32)
======  =============================================================

Where requests meet
===================

Traffic
-------

=====================================================  ===================================================================
Case                                                   Outcome
=====================================================  ===================================================================
tag offered while the ring is full or 32 tags are out  ``tagN_ready`` is low, and the tag waits until a slot or tag frees
write offered while the top holds no credit            ``wrN_ready`` is low, and the write waits
tags accepted on both lanes of a channel in one cycle  both are taken, and the even lane's line leaves first
bank write and line read on one bank in one cycle      the write wins, and the read goes a cycle later
write and tag on one lane in one cycle                 independent, both are taken
write offered while its lane's link is down            ``wrN_ready`` is low, and the write waits until the link is up
tag offered while its lane's link is down              ``tagN_ready`` is low, and the tag waits until the link is up and
                                                       the quiet window has passed
write or tag taken before the ready falls at a reset   see section Resets (a write is discarded, a tag comes back
                                                       poisoned)
line completed just before a lane reset                the line leaves whole or poisoned, which of the two is free (see
                                                       section Resets)
read burst with no outstanding tag                     dropped, counted in ``UNEXPECTED``, event 3 raised
read burst during the quiet window after a reset       dropped, counted in ``UNEXPECTED``, event 3 raised
half-burst with a CRC error                            flagged in its line and counted, data still decoded, event 0 raised
=====================================================  ===================================================================

Rate switch
-----------

=====================================================  =================================================================
Case                                                   Outcome
=====================================================  =================================================================
writes and tags offered to the lane during the switch  ``wrN_ready`` and ``tagN_ready`` are low from the (7 + C)th
                                                       ``core_clk`` edge after the ``RATE_SWITCH`` write's handshake at
                                                       the latest, C being the lane's channel, and the transfers wait
writes and tags accepted before the switch             completed at the old rate, none lost or repeated
read data arriving during the switch                   no tag is outstanding, so it is dropped and counted as unexpected
the other lanes                                        not affected
``RATE_SWITCH`` for a lane already switching           ignored for that lane, whatever its target bit
``RATE_SWITCH`` for a lane whose link is down          ignored for that lane, also during the lane's own reset
``RATE_SWITCH`` naming several lanes                   each lane is started or ignored on its own
``RATE_SWITCH`` to the rate the lane runs              the ports close, drain and reopen, the clock does not change
``RATE_SWITCH`` while the core side is in reset        answered OKAY and dropped
core reset during a switch                             the switch ends, and ``laneN_rate_lo`` can still change up to
                                                       one ``core_clk`` cycle and three lane cycles after the reset
                                                       takes effect. If it does, the lane keeps that rate and its link
                                                       comes up once ``laneN_rate_ack`` matches it. Otherwise the rate
                                                       does not change
lane reset during a switch                             the switch ends, and the lane comes back on the hi clock
=====================================================  =================================================================

Registers
---------

=======================================================  ============================================================
Case                                                     Outcome
=======================================================  ============================================================
read and write of one register waiting in one cycle      the write is served first, so the read returns the new value
read of ``IRQ_STATUS`` and a new event in one cycle      the read returns the bit as it was, and the event sets it
W1C of an ``IRQ_STATUS`` bit and a new event in a cycle  the event wins, and the bit stays set
counter read and an event in one cycle                   the read returns the count before the event, which is counted
counter cleared by a write and an event in one cycle     the clear acts first, and the event is counted
``QUIET_WINDOW`` written while the lane's window runs    the window passes once the count has reached the new value
                                                         (at once if it is already past it); after the window has
                                                         passed, a new value acts from the next reset
write to ``ID``, ``RATE_STATUS`` or a lane's ``STATUS``  OKAY, and the write is ignored
access to an unmapped address                            OKAY, and the write is ignored; a read returns 0 with OKAY
access to lane words 6 to 15                             answered like every word of a lane window, SLVERR at once
                                                         while the register bus is down, else OKAY over the bus, with
                                                         read data 0 and the write ignored
lane register access while the lane is in reset          served as usual, since the lane registers are in the core side
lane register access cut by a core reset                 SLVERR, read data 0, effect in the lane not defined
lane register access before the register bus is up       SLVERR at once, read data 0
access offered while the cfg side is in reset            not accepted, since the ready outputs are low; with its valids
                                                         held, it is accepted after the reset
access in progress when ``cfg_rst_n`` is asserted        dropped without a response, and whether a write has taken
                                                         effect is free. A local write acts at the edge at which its
                                                         response is raised, a ``RATE_SWITCH`` write three edges
                                                         earlier, and a lane write already on the register bus
                                                         completes in the lane
=======================================================  ============================================================

Because a read returns the state before an event of its own cycle and a clear acts
before it, a read and a clear that reach a register at the same time never both see
an event, nor both miss it. The cycle in which an event reaches a counter is not
visible at the ports, so the testbench checks this pairing, for a counter and for
``IRQ_STATUS``, by moving the event in steps of one lane cycle or one cfg cycle
against the access.

Resets
======

Each reset pin is asynchronous and active low, and is synchronized by two flops
in its own domain, which must keep its clock running while the pin is low.
Assertion is synchronous too, so each reset takes effect at the third edge of
its clock after the pin falls, and the pin must stay low for the time below.

===============  ===================================  ==================================
Pin              Takes effect                         Low for at least
===============  ===================================  ==================================
``core_rst_n``   third ``core_clk`` edge              4 ``core_clk`` cycles
``cfg_rst_n``    third ``cfg_clk`` edge               4 ``cfg_clk`` cycles
``laneN_rst_n``  third edge of lane N's lane clock    16 ``laneN_lo_clk`` cycles (18 ns)
===============  ===================================  ==================================

No port accepts a transfer while the logic behind it is in reset. Every
ready and ``lineC_valid`` is cleared at the same edge at which the logic behind
it enters reset or earlier, so each is low in every cycle in which that logic
is in reset, and stays low until the logic has left reset. At the top the
readies fall at the third edge after the pin falls, and the logic, with
``irq``, ``axil_bvalid`` and ``axil_rvalid``, is reset at the fourth. A
transfer offered in the first cycle after a reset pin is released therefore
waits with valid held, and is then accepted normally.

A lane reset reaches the top's ports of lane N through the lane's link, so
``wrN_ready`` and ``tagN_ready`` are low from the ninth ``core_clk`` edge after
``laneN_rst_n`` falls at the latest. While the rate mux hands over from one PHY clock to
the other, lane_clk has no edge, and the lane side's own reset waits for the
new clock. The link and ``laneN_rate_lo`` do not wait, because the lane's core
side and its PHY rate output also take the pin on clocks that keep running. A write accepted before then is discarded,
and a tag comes back as a poisoned line, as given in section Handshakes. A
line whose last half-burst reached the pins less than 12 ns before
``laneN_rst_n`` fell may still be inside the lane when the reset takes effect,
and then leaves poisoned, else whole. A line whose last half-burst is on the
pins when ``laneN_rst_n`` falls, or later, leaves poisoned. The PHY's read
data cannot be refused, so read data that arrives while either side of the
lane is in reset is ignored and not counted, and so is the tail of a run that
is still streaming when the lane side leaves reset (section DFI). What each
reset does inside is given in the PURUS-MLP specification, section Reset of
each domain alone.

Core reset
----------

==================  =========================  ============================================================
Port                During the reset           After it
==================  =========================  ============================================================
``wrN_ready``       low                        rises once the lane's link is up and its credits are granted
``tagN_ready``      low                        rises once the lane's quiet window has passed
``lineC_valid``     low                        rises with the first line completed after the reset
``dfiN_wrdata_en``  low (see below)            follows new writes
``dfiN_rddata``     ignored                    bursts with no outstanding tag are dropped and counted
``laneN_rate_lo``   unchanged, unless a        unchanged
                    switch was in progress
                    (section Where requests
                    meet, Rate switch)
lane registers      SLVERR                     SLVERR until the register bus is up, then normal
==================  =========================  ============================================================

A core reset loses the writes that the lane side has not yet taken from its
FIFO, and the lines not yet released. A write that the lane side has taken is
driven whole, so ``dfiN_wrdata_en`` can stay high for a few lane cycles into
the reset. It is low from nine core cycles after the reset takes effect at the
latest. Reads already issued keep arriving from the PHY, and are dropped and
counted as unexpected once the lane's reset handshake is done.

Cfg reset
---------

=================================  =============================  ====================================
Port                               During the reset               After it
=================================  =============================  ====================================
``axil_awready``, ``axil_wready``  low                            rise when the block is out of reset
``axil_arready``                   low                            rises when the block is out of reset
``axil_bvalid``, ``axil_rvalid``   low, from an edge after the    normal
                                   readies
``irq``                            low, from an edge after the    low until a new enabled event
                                   readies
traffic and DFI ports              not affected                   not affected
=================================  =============================  ====================================

A cfg reset changes no rate and loses no traffic. ``IRQ_STATUS`` and
``IRQ_ENABLE`` come out of it at 0. Events during the reset are counted in the
lane counters but do not set ``IRQ_STATUS``.

Lane reset
----------

==================  ====================  ============================================================
Port                During the reset      After it
==================  ====================  ============================================================
``wrN_ready``       low                   rises once the lane's link is up and its credits are granted
``tagN_ready``      low                   rises once the lane's quiet window has passed
``dfiN_wrdata_en``  low                   follows new writes
``dfiN_rddata``     ignored               a run still streaming at the release is discarded uncounted
                                          (section DFI), then bursts with no outstanding tag are
                                          dropped and counted
``laneN_rate_lo``   0 from the third      0, the lane runs on the hi clock
                    ``laneN_lo_clk``
                    edge at the latest
``lineC_valid``     poisoned lines leave  normal
==================  ====================  ============================================================

A reset of lane N loses the writes accepted for the lane but not yet driven on
DFI. Every tag of lane N still outstanding comes out as a poisoned line, as
given in section Lines. The other lanes and the lane counters are not
affected.

Only a lane reset can cut a write burst. One that arrives between the two
half-bursts ends the burst after its first half. The half is not repeated, and
the PHY must drop an incomplete burst.

Ports of mlp_lane
=================

The lane has the DFI and PHY ports of the top without the index. Its north
ports face the top and are all registered on the lane's side, on M3 and M5.

====================  ===  =====  ============  =====  ======================================================================
Port                  Dir  Width  Clock         Edge   Meaning
====================  ===  =====  ============  =====  ======================================================================
``dfi_wrdata``        out  144    lane_clk      south  write half-burst
``dfi_wrdata_en``     out  1      lane_clk      south  write half-burst valid
``dfi_rddata``        in   144    lane_clk      south  read half-burst
``dfi_rddata_valid``  in   1      lane_clk      south  read half-burst valid
``lane_rate_lo``      out  1      lane_clk      south  the lane runs on the lo clock
``lane_rate_ack``     in   1      asynchronous  south  the PHY runs at the lo rate
``lane_hi_clk``       in   1      clock         south  hi rate clock
``lane_lo_clk``       in   1      clock         south  lo rate clock
``lane_rst_n``        in   1      asynchronous  south  lane reset
``core_clk``          in   1      clock         north  core clock
``core_rst_n``        in   1      asynchronous  north  core reset
``wr_valid``          in   1      core_clk      north  write burst valid
``wr_data``           in   256    core_clk      north  write data
``wr_meta``           in   6      core_clk      north  write metadata
``wr_credit``         out  1      core_clk      north  one pulse per FIFO entry granted
``tag_valid``         in   1      core_clk      north  tag valid
``tag_id``            in   8      core_clk      north  tag ID
``tag_open``          out  1      core_clk      north  the lane accepts tags
``rd_valid``          out  1      core_clk      north  read burst valid
``rd_data``           out  256    core_clk      north  read data
``rd_meta``           out  6      core_clk      north  read metadata
``rd_id``             out  8      core_clk      north  ID of the burst's tag
``rd_flags``          out  4      core_clk      north  ``{uncorrectable, corrected, crc_error_half1, crc_error_half0}``
``rd_last``           out  1      core_clk      north  second burst of a line
``ctl_link_up``       out  1      core_clk      north  reset handshake done, lane side running, rates agree
``ctl_req_valid``     in   1      core_clk      north  register request
``ctl_req_write``     in   1      core_clk      north  the request is a write
``ctl_req_addr``      in   4      core_clk      north  register word
``ctl_req_wdata``     in   32     core_clk      north  write data
``ctl_rsp_valid``     out  1      core_clk      north  register response
``ctl_rsp_rdata``     out  32     core_clk      north  read data, 0 for a write
``ctl_rate_req``      in   1      core_clk      north  switch request, held until done
``ctl_rate_target``   in   1      core_clk      north  target rate, 1 for lo
``ctl_rate_lo``       out  1      core_clk      north  ``rate_select`` synchronized to core_clk
``ctl_phy_lo``        out  1      core_clk      north  ``lane_rate_ack`` synchronized to core_clk
``ctl_event``         out  4      core_clk      north  one-cycle pulses ``{unexpected, uncorrectable, corrected, crc_error}``
``scan_clk``          in   1      clock         north  scan clock
``scan_en``           in   1      scan_clk      north  shift enable
``test_mode``         in   1      static        north  test mode
``scan_in``           in   20     scan_clk      north  chain inputs
``scan_out``          out  20     scan_clk      north  chain outputs
====================  ===  =====  ============  =====  ======================================================================

The register bus takes one request at a time, and the response comes exactly
two core cycles after the request, for writes too. ``ctl_event[0]`` pulses once
for a burst with a CRC error in either half.

When ``ctl_link_up`` rises, the lane grants exactly ``FIFO_DEPTH`` credits and
then one for every FIFO entry it reads. Both leave the lane from the same
register stage. While the link is down the lane discards any write it
receives, and it queues any tag it receives while the link is down or the
quiet window runs as poisoned. The top counts each lane's outstanding tags
itself and never sends more than 32.

``rd_data``, ``rd_meta``, ``rd_id`` and ``dfi_wrdata`` are not reset, and
are meaningful only with their valid. The lane captures its inputs behind its
test clock mux, so its clocks reach the input registers a little after the
pins. A testbench of the lane alone must change the inputs a short delay
after the clock edge, or on the falling edge.
