========================
PURUS-MLP specification
========================

PURUS-MLP is the LPDDR6 metadata and link-protection data path of the SoC's
memory controller, built in ASAP7. The SoC has four 24-bit LPDDR6 channels,
each made of two 12-bit sub-channels, and one lane partition serves each
sub-channel. The lane (``mlp_lane``) is hardened once and placed eight times
as ``u_lane0`` to ``u_lane7``. The top (``mlp_top``) holds the eight lanes,
the 24 SRAMs in which read lines are assembled, the port registers and the
AXI4-Lite register block.

On the write side a lane protects each 256-bit burst and its 6 metadata bits
with a 10-bit SEC-DED host code, splits the 272-bit codeword into two halves,
appends an 8-bit link CRC to each and sends the two 144-bit half-bursts on DFI
in consecutive lane clocks. On the read side it checks both CRCs, corrects the
codeword and hands the burst to the top with its flags and the ID of its read.
The top assembles 64-byte lines (two bursts) and releases them in request
order on one 512-bit line output per channel.

The ports, encodings and registers are specified in the PURUS-MLP interface.

Data flow
=========

A write burst enters the top on the north edge (256 data bits and 6 metadata
bits), is registered there and crosses the top's strip to its lane. The lane's
core side computes the check bits over the 262-bit payload and writes the
codeword into the write crossing FIFO. The lane side reads one codeword every
two lane clocks and drives one half-burst on DFI in each lane clock.

A read burst arrives on DFI as two consecutive half-bursts. The lane side
checks each half's CRC, assembles the codeword, computes the syndrome,
corrects a single-bit error and writes the payload and its flags into the read
crossing FIFO. The lane's core side pops the FIFO, attaches the ID of the
oldest outstanding tag and sends the burst north to its bank.

Each channel has two banks, bank 0 for the even lane and bank 1 for the odd
lane. A bank holds a line's first burst in a register and writes the whole
line when the second burst arrives, into two ``sram_64x256`` (one per burst)
and one ``sram_64x28`` for the metadata word ``{id[7:0], meta1[5:0],
meta0[5:0], flags[7:0]}``. A bank holds 64 lines, so a
channel holds 128. Complete lines leave on the channel's line output in the
order in which their tags were accepted.

Lane pipeline
=============

====  ========  =====  ======================================================
Step  Clock     Cycle  Work
====  ========  =====  ======================================================
W1    core_clk  1      input register at the lane's north edge
W2    core_clk  2      SEC-DED encode, write into the FIFO entry
L1    lane_clk  1      FIFO read into the codeword register
L2    lane_clk  2      half select, CRC-8 over 136 bits, DFI output register
R1    lane_clk  1      DFI input register
R2    lane_clk  2      CRC check of the half, codeword assembly
R3    lane_clk  3      syndrome, registered in four copies
R4    lane_clk  4      syndrome decode, correction of 272 bits, FIFO write
C1    core_clk  1      FIFO read, tag attach, event counters, output register
====  ========  =====  ======================================================

The latencies are the same at both rates, counted in lane cycles.

===============================================  ======  =====
Path                                             Cycles  Limit
===============================================  ======  =====
FIFO read (L1) to first half-burst at the pins   2       5
FIFO read (L1) to second half-burst at the pins  3       5
last read half-burst at the pins to FIFO write   4       5
===============================================  ======  =====

The write figure is given for each half-burst, since the second half reaches
the pins one lane cycle after the first. The PHY's programmed write latency
must match both. A write is counted from the cycle in which L1 reads the entry
to the cycle in which the half-burst is on the pins. A read is counted from
the cycle in which the last half-burst is on the pins (cycle 0). R1 captures
it at the next edge, and the read FIFO entry is written at the fourth edge.

A read FIFO entry is ``{uncorrectable, corrected, crc_error[1:0], meta[5:0],
data[255:0]}``, 266 bits. The check bits are not kept after the decode.

Syndrome fanout
---------------

The 10-bit syndrome feeds 272 correctors, one per codeword bit. A single copy
would give every syndrome bit a fanout of 272, and its buffer tree would have
to fit in the same 833 ps cycle as the decode. R3 therefore registers the
syndrome four times, and each copy drives one quarter of the correctors::

    272 correctors / 4 copies = 68 correctors per copy

Each copy is placed beside its quarter of the R4 registers. The copies add 30
registers to the lane. Since the check bits are not kept, only the 262 payload
bits are corrected in R4. Copy c drives payload bits 68c to 68c+67, so copy 3
drives the last 58 bits and also makes the corrected and uncorrectable flags.

Crossing FIFOs and write credits
================================

Both directions cross between lane_clk and core_clk through a FIFO of
``FIFO_DEPTH`` entries, with flop storage written in the writer's clock and
Gray-coded pointers passed through two-flop synchronizers. A reset of either
side flushes both through the reset handshake described in section Reset
handshake.

The top sends a write only when it holds a credit for that lane, so every
lane input and output can be a register on the lane's side of the boundary.
When its link comes up the lane grants exactly ``FIFO_DEPTH`` credits, and
then one more for each entry that the lane side reads. ``ctl_link_up`` and
``wr_credit`` leave the lane from the same register stage, so the top never
sees a credit before it sees the link up.

Write credit loop
-----------------

An entry freed by the lane side comes back to it only after its credit has
gone round the whole loop below. We count from the lane clock edge at which
L1 reads the entry. A two-flop synchronizer delivers a new value after one to
two cycles of the receiving clock, depending on phase.

===========================================  ========  ==============  ===============
Stage                                        Clock     lane_hi (ns)    lane_lo (ns)
===========================================  ========  ==============  ===============
read pointer synchronizer                    core_clk  1.0 to 2.0      1.0 to 2.0
lane's credit register                       core_clk  1.0             1.0
top's credit counter (drives ``wrN_ready``)  core_clk  1.0             1.0
north port register                          core_clk  1.0             1.0
W1                                           core_clk  1.0             1.0
W2 (entry and write pointer written)         core_clk  1.0             1.0
write pointer synchronizer                   lane_clk  0.83 to 1.67    1.13 to 2.25
L1 reads the entry again                     lane_clk  0.83            1.13
**loop**                                     both      **7.7 to 9.5**  **8.3 to 10.4**
===========================================  ========  ==============  ===============

The lane side reads one codeword every two lane clocks, so at full rate an
entry must come back within ``FIFO_DEPTH`` x 2 lane periods::

    lane_hi: 6 entries x 1.667 ns = 10.0 ns  >= 9.5 ns    (0.5 ns spare)
             4 entries x 1.667 ns =  6.7 ns  <  9.5 ns
    lane_lo: 6 entries x 2.25 ns  = 13.5 ns  >= 10.4 ns   (3.1 ns spare)
             4 entries x 2.25 ns  =  9.0 ns  <  10.4 ns

With four entries the lane side can send at most 4 codewords per loop, which
is 0.42 to 0.52 codewords a ns at lane_hi against the 0.6 needed, or 70 to 87%
of one half-burst per lane clock depending on the phase of the two clocks.
The table gives the worst-phase write rate for each accepted depth.

==========  =======  =======
FIFO_DEPTH  lane_hi  lane_lo
==========  =======  =======
3           53%      65%
4           70%      87%
5           88%      100%
6           100%     100%
==========  =======  =======

Any depth from 3 to 6 is functionally correct, and only the rate changes. We
build with six, the top of the range, because it is the only depth that keeps
one half-burst per lane clock at lane_hi. Each entry costs 538 flops (272 in
the write FIFO and 266 in the read FIFO), so the two entries above the four
first planned put about 2,000 cells on the lane with their selection logic.
The lane still came out under its planned size at the first synthesis
(section Sizes), so the loop did not need shortening.

The read FIFO has the same depth for simplicity. It needs far less, because
read data has no back-pressure and the core side pops a burst every core cycle
in which one is visible, so only two or three entries are ever in use.

Gray pointers
-------------

Six entries need pointers of twelve states, so that a full FIFO can be told
from an empty one (empty when the pointers are equal, full when they differ by
six). An ordinary 4-bit Gray counter cut off after twelve states is not safe.
Its wrap from gray(11) = 1110 to gray(0) = 0000 changes three bits at once, and
a synchronizer that samples during the change can return, for example, 0110.
That is gray(4), so the writer sees four entries freed that were never read,
and overwrites them.

We therefore take the twelve states from the middle of the 4-bit sequence,
gray(2) to gray(13). Since gray(n) and gray(15 - n) differ only in the top bit,
the wrap also changes a single bit::

    index   0    1    2    3    4    5    6    7    8    9    10   11   (0)
    gray    2    3    4    5    6    7    8    9    10   11   12   13   (2)
    code    0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011 (0011)

For a depth D the pointer runs through gray(8 - D) to gray(7 + D), which gives
a single-bit wrap for every depth from 3 to 6. The pointer synchronizers reset
to 0000, which is not in the code, and every unused code decodes as index 0.

Line assembly and release
=========================

Bank write and read rates
-------------------------

A lane at lane_hi delivers one burst every two lane clocks. In core cycles::

    bursts per core cycle = 1.000 ns / (2 x 0.833 ns) = 0.6
    lines per core cycle  = 0.6 / 2                   = 0.3 per lane

Because the bank holds the first burst in a register and writes the whole line
in one cycle, each bank is written on 0.3 of the core cycles. A line read needs
all three SRAMs of its bank in one cycle, and a bank write always wins them.
Even when both banks of a channel are written in the same cycles, 0.7 of the
cycles are free of writes, against the 0.6 lines a cycle that the channel must
release::

    free cycles  = 1 - 0.3                        = 0.7
    needed reads = 2 lanes x 0.3                  = 0.6 lines per cycle
    at lane_lo   = 2 x 1.000 / (4 x 1.125)        = 0.44 lines per cycle

Writing each burst on its own would take each bank on 0.6 of the cycles and
leave only 0.4 for reads, so the rings would fill and the top would close its
tag ports. The holding register costs 266 flops a bank (256 data bits, 6 meta
bits and 4 flags).

Output buffer
-------------

Each channel's line output is a buffer of three lines (the output register and
two more). A line read is decided from registered state only, in the cycle
before the SRAMs sample it, and the line lands in the buffer at the next edge
after that. ``lineC_ready`` drives only the buffer's pop, so no port path ends
at an SRAM pin.

The decision cannot see the pop of its own cycle, so it must reserve an entry
for every read that may still land. A read is issued when the free entries,
counted from registers, exceed the reads in flight. With ready held high, one
line is presented, one read is in the SRAM cycle and the read being decided
needs the third entry::

    entries = 1 (presented) + 1 (in the SRAM cycle) + 1 (being decided) = 3

With three entries and idle lanes the output returns one line every core cycle.
With two, a read could be issued only every other cycle, 0.5 lines a cycle.
When ready is low the rule still holds, so a line is never lost or repeated.

Ordering
--------

A bank is a ring of 64 slots. A slot is allocated when a tag is accepted. It
is freed, and the order queue popped, when the line's SRAM read is issued into
the output buffer, and a line can be read from the cycle after its bank write.
With the output stopped a channel therefore holds 131 lines (64 + 64 slots
and 3 buffer entries). ``tagN_ready`` is registered from the ring's next
state. The counts of outstanding tags and free slots take completed lines and
freed slots a cycle late, so a ready can rise one cycle later than strictly
possible, and never early. A lane returns its lines in
order, so each bank's lines are complete in ring order. A per-channel order
queue of 128 one-bit entries records which bank holds the next line in
acceptance order, and takes two entries in a cycle in which both lanes accept
a tag (the even lane's first). Release is therefore in tag acceptance order
over the whole channel, which meets the rule of request order per ID. Lines of
different IDs are not reordered either.

Register block
==============

The AXI4-Lite block runs on cfg_clk at the west end of the top. It holds the
identification, interrupt and rate registers, and reaches each lane's own
registers (error counters, quiet window and status) over a pipelined core_clk
register bus. Since cfg_clk and core_clk are synchronous 2:1, a registered
copy of a core_clk signal is safe to read in cfg_clk, and no synchronizer sits
between the two. The map is in the PURUS-MLP interface document, section
Registers.

The bus runs east through the channels, one channel a core cycle, and its
responses come back west the same way, so no single cycle crosses more than one
channel pitch (about 170 um). A lane register access therefore takes one cfg
cycle longer for each channel further east, and the block starts no lane
access while one is in flight. The response edges are given in the PURUS-MLP
interface, section Access.

Rate commands take the same path east to each channel's rate switch logic, and
each lane's switch state comes back west with the status, so the state of a
lane in channel 3 reaches ``RATE_STATUS`` three cfg cycles after the command
leaves the block. The block holds the response to a ``RATE_SWITCH`` write
until then, so that a read issued after the response sees every switch that
the write started.

A register (``cfg_tick``) toggles on every cfg_clk edge, so the core side
knows which of the two core cycles it is in. It takes register requests and
rate commands only in the first core cycle after a cfg edge, and holds each
response to the end of the second. Lane events are ORed over both core cycles
since the previous cfg edge, so no event pulse is lost on its way to
``IRQ_STATUS``.

Clocks and modes
================

=======================  ==========================  ===========  ========================================
Clock (SDC name)         Source pin (lane / top)     Period (ns)  Clocks
=======================  ==========================  ===========  ========================================
lane_hi (top lane_hi_N)  lane_hi_clk / laneN_hi_clk  0.833333     mux control on the hi side
lane_lo (top lane_lo_N)  lane_lo_clk / laneN_lo_clk  1.125        mux control on the lo side
lane_clk (lane_clk_N)    mux output in each lane     as selected  the lane side of each lane
core_clk                 core_clk                    1.000        top and every lane's core side
cfg_clk                  cfg_clk (top only)          2.000        AXI4-Lite block, synchronous to core_clk
scan_clk                 scan_clk                    10.0         every register in shift
=======================  ==========================  ===========  ========================================

lane_hi and lane_lo come from the lane's PHY slice (14,400 MT/s and 10,667 MT/s
divided by 12) and are asynchronous to each other and to core_clk. The rising
edges of cfg_clk coincide with every second rising edge of core_clk.

=======  ================================================================
Mode     Setting
=======  ================================================================
func_hi  every lane on lane_hi
func_lo  every lane on lane_lo
shift    ``test_mode`` and ``scan_en`` at 1, scan_clk on every clock root
=======  ================================================================

Lanes share no lane_clk paths, so a mix of rates across lanes is covered by
the two functional modes. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps, with 5% OCV on cells and nets and 10% on the SRAMs, which
have only a typical view.

The lane's timing views are written for each corner from a view SDC in which
lane_hi, lane_lo and scan_clk all reach the lane's registers through the
muxes, with ``test_mode`` left free. Every lane pin then has arcs for each
clock that can reach it, including scan_in and scan_out against scan_clk. At
the top, each functional mode creates only the selected source clock on each
lane, and shift creates only scan_clk.

Test mode
---------

With ``test_mode`` at 1, a test mux (``clock_test_mux``) replaces every clock
root by scan_clk. The lane muxes its own roots (lane_clk after the rate mux,
core_clk, and the hi and lo control clocks). The top muxes core_clk and cfg_clk
for its own registers and passes the raw clock pins to the lanes. Clock gates
take ``test_mode`` as their test enable, except the two rate mux gates, which
the test mux bypasses. Scan outputs are tied low in the RTL and the chains are
stitched in the layout, each within its partition.

Lane clock mux
--------------

The lane clock is two clock gates (``u_gate_hi``, ``u_gate_lo``) and an OR
(``u_or``), followed by a delay chain and the test mux. Each gate's enable is
synchronized in its own source clock, and the new source is enabled only after
the old one is seen stopped::

    enable_hi <= (~rate_select_in_hi | lo_parked_in_hi) & ~lo_enable_in_hi
    enable_lo <=   rate_select_in_lo & ~hi_enable_in_lo & ~lo_parked

A gate changes its enable only while its clock is low, so it passes whole
pulses, and the narrowest lane_clk pulse is half a lane_hi period, 417 ps.
``rate_select`` (0 for lane_hi) is a lane_clk register beside the mux that only
the lane reset clears.

Only the lo side of the mux takes the lane reset, through its own synchronizer
in lane_lo_clk (``u_lo_reset_sync``). During the reset the lo gate is shut
first, and only then does ``lo_parked`` tell the hi side that it may start. The
park holds past the reset until the lo side sees lane_hi running, and the hi
side's synchronizers have no reset. We do not reset both sides plainly,
because a lane reset that lands inside a switch would then open the hi gate
while the lo gate is still passing a pulse. That scheme gave an 18.8 ps
lane_clk pulse.

The lo side parks only once it sees ``rate_select`` cleared, and at lane_lo
that register is cleared in lane_clk, which is still the lo clock until the
park. ``lane_rst_n`` must stay low long enough for lane_clk to clear it, at
least 16 lane_lo cycles (18 ns).

Clock tree
----------

The PHY clocks its DFI flops 420 ps after its clock pin. The lane's DFI
registers must see the same insertion at both rates, so that the 65% outside
budget of the DFI ports holds on both sides.

The requirements give the PHY's 420 ps as one figure. It is taken as the slow
corner's, and the PHY's tree, on the same die, is taken to follow the corners
as the lane's own does. The lane's routed views give its DFI tree 433.8 ps at
the slow corner, 314.2 ps at the typical one and 245.3 ps at the fast one, so
the top's constraints time the DFI ports against a PHY clock 420 ps, 304 ps
and 237 ps after the pin. With 420 ps at every corner, the first routed top
missed DFI output hold by 141 ps at the fast corner, which no layout could mend
without breaking DFI setup at the slow one. The PHY's own figures at the typical
and fast corners are an open question to the PHY's owner. A delay chain between the OR and
the test mux brings the tree to the target. It stands ahead of the test mux so
that scan_clk does not pass through it: in the first routing trial a chain after
the test mux put the lane_clk registers about 220 ps behind core_clk in shift,
and hold repair there cost 4,476 buffers.

========  ===============================  =========  ======
Clock     Measured from and to             Insertion  Skew
========  ===============================  =========  ======
lane_clk  lane clock pin, through the mux  420 ps     80 ps
core_clk  top pin to every register        590 ps     100 ps
========  ===============================  =========  ======

The core_clk skew counts the registers of the top and all lanes. The cfg_clk
tree is padded to meet core_clk at their interface registers. The SRAM clock
pins are not part of the skew target and have their own planned offset.

At the top, each tree gets its delay chain behind its test mux, so that scan_clk
sees the same tree in shift. Every clock pin that must lead the top's registers
by a set time gets a branch of its own, with a root buffer, a small tree and a
chain of its own:

===================  ==========================  ======================================
Pins                 Branch starts at            Lead on the top's register mean
===================  ==========================  ======================================
SRAM ``clk``         core_clk's test mux         70 ps (section SRAM clock offset)
lane ``core_clk``    the ``core_clk`` pin        the lane's core_clk insertion, 155 ps
lane ``scan_clk``    the ``scan_clk`` pin        200 ps, for the lanes' shift paths to the top
===================  ==========================  ======================================

The lanes' core_clk lead is the lane's routed mean at SS. The scan_clk lead
serves the paths that shift times between the lanes and the top. The DFI
outputs and the lanes' outputs into the top's registers want it small, the
top's registers into the lanes want it large; the DFI read inputs, which shift
does not capture (section Port budgets, drivers and loads), no longer count.
At 247 ps, the three classes had -9.0 ps, +4.5 ps and +97.7 ps of shift hold
at FF (sign-off's slack check for the first, a timing session on its extracted
parasitics for the others), and 200 ps centres them. The lane's own clock pins
(``core_clk``, ``scan_clk``) would otherwise sit on the bare port nets, ahead of
the top's chains, and a lane's flops would run 170 ps or more ahead of the top's.

SRAM clock offset
-----------------

An SRAM input needs 50 ps of hold, and a register's clock-to-output at FF is
about 40 ps. At equal clock arrival every one of the 4,512 SRAM inputs would
fail::

    hold slack = 40 ps (clock to output) - 50 ps (hold) - 8 ps (uncertainty) = -18 ps

Repair would put thousands of buffers in the 12 um pin channels. Instead the
SRAM clock pins hang on a branch of the core_clk tree built 60 to 80 ps ahead
of the registers that write them::

    hold slack = 40 + 60 - 50 - 8 = +42 ps    (at the 60 ps end)
    with 5% OCV and the 10% SRAM derate:
               38 + 60 - 55 - 8 - 15 = +20 ps   (15 ps of OCV on about 150 ps of unshared tree)

The offset comes out of more than 500 ps of setup slack on the register to
SRAM paths, which keep over 420 ps at the 80 ps end. The range is the
tolerance we give the branch. 60 ps is the least that holds with margin, and
at 80 ps the setup loss stays under a sixth of that slack. The early clock
also moves the SRAM's read data (218 ps after its clock, typical) earlier into
the output buffer, which only helps setup there.

Port budgets, drivers and loads
===============================

Outside delays are given as a share of the period of the port's clock and
count from the mean clock arrival at the port registers. The DFI share is
large because the PHY's DFI flops sit behind its gearbox.

=============================  =======  =====  =======  ==========================================
Path                           Period   Share  Outside  Left inside
=============================  =======  =====  =======  ==========================================
DFI out and in, lane_hi        833 ps   65%    542 ps   291 ps
DFI out and in, lane_lo        1125 ps  65%    731 ps   394 ps
write, tag and line ports      1000 ps  45%    450 ps   550 ps
AXI4-Lite and ``irq``          2000 ps  50%    1000 ps  1000 ps
top register to lane register  1000 ps  none   none     one cycle of wire and repeaters, to 150 um
=============================  =======  =====  =======  ==========================================

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included. It stands for
the medium buffer that ends a route inside the SoC, and its drive of 4 is well
within the limit of 8. At SS it gives an edge of 21 to 31 ps into 3 to 6 fF,
which the first cell behind a pin sees.

Every output sees 4 fF. Each port lands on a register or a buffer inside the
SoC or the PHY slice, placed next to the block::

    receiving pin        0.5 fF   (DFFHQNx1_ASAP7_75t_R D, or BUFx2_ASAP7_75t_R A)
    wire, about 20 um    3.5 fF   (0.17 fF/um on M4 to M7)
    load                 4.0 fF

The tightest case is a DFI output at lane_hi, which has 291 ps inside::

    setup uncertainty (3%)                  25 ps
    clock to output, DFFHQNx2 at SS         90 ps
    output buffer, BUFx4 into 4 fF          40 ps
    5% derate                                7 ps
    port register skew allowance            30 ps
    total                                  192 ps, leaving about 100 ps for wire

The DFI registers form a band under their pins, so the wire is a few um. A DFI
input keeps about 230 ps after the input edge, uncertainty and setup.

In shift, every data port is held to 50% of scan_clk against the registers'
mean, with a hold check, except the DFI read inputs (``dfiN_rddata``,
``dfiN_rddata_valid``). The PHY holds its clocks low while the chains shift, so
its DFI flops do not change them, and inside the lane each of them reaches only
the functional D pin of a scan flop, which ``scan_en`` deselects. Shift captures
none of them, and they are bounded like a static input, to one scan_clk period
without hold. The timer would still check their hold, for two reasons that are
not the circuit's: the kit's scan flop carries a D check with no condition
beside the ones under ``!SE``, and the lane's timing views, written with
``test_mode`` and ``scan_en`` free, merge the modes. The scan shift simulation
of both levels (``make scan-shift-lane``, ``make scan-shift-top``) gives the DFI
read inputs new random bits before every shift edge and must still see every
chain shift its words; its self-test toggles ``test_mode`` as well and fails.

Rate switch
===========

A switch is requested for each lane through the ``RATE_SWITCH`` register. It
must lose no half-burst and repeat none, with traffic on both sides, and no
lane_clk pulse may be shorter than 417 ps. The PHY is told of the rate by
``laneN_rate_lo`` and confirms it on ``laneN_rate_ack``. The sequence is:

#. The top closes ``wrN_ready`` and ``tagN_ready`` for the lane.
#. The top waits until its port registers for the lane hold nothing, its
   credit counter is back at ``FIFO_DEPTH`` and no tag of the lane is
   outstanding.
#. The top raises ``ctl_rate_req`` with ``ctl_rate_target``.
#. The lane side flips ``rate_select`` once it sees the request with both
   FIFOs and its L and R pipelines empty, and its quiet window passed since
   the last core or lane reset. The old gate closes, then the new one opens.
#. ``laneN_rate_lo`` follows ``rate_select`` one lane cycle later, from its own
   register in the DFI band, and the PHY moves its DFI side to
   the new rate and drives ``laneN_rate_ack`` to match.
#. The top waits until ``ctl_rate_lo`` and ``ctl_phy_lo`` (``rate_select`` and
   ``laneN_rate_ack``, synchronized to core_clk) both equal the target, drops
   the request and reopens the ports.

Draining at the top first matters. If the lane alone drained, writes already
granted a credit could still be in the top's port registers and would reach
the FIFO after the clock had changed. Waiting for the PHY matters too, since
a write sent before the PHY has moved would go out at the wrong rate. The wait
for the quiet window covers a switch asked for just after a core reset, when
the top's counts have restarted empty but reads issued before the reset are
still coming back from the DRAM (CE3 in section Protocol models). The link
stays up through the switch, since the top has closed its own ports.

A switch to the rate that the lane already runs still closes, drains and
reopens the ports, without touching the clock. A start for a lane that is
already switching, or whose link is down, is ignored for that lane. A core
reset drops the request, but the lane side can still flip in the few lane
cycles before it sees the request fall, and then keeps the new rate (the
PURUS-MLP interface gives the bound in section Where requests meet). A lane
reset (seen at the top as the lane's link falling) ends a switch in progress,
and the lane comes back on lane_hi.

Reset of each domain alone
==========================

Each domain has its own asynchronous reset pin: ``core_rst_n``, ``cfg_rst_n``
and ``laneN_rst_n`` from each PHY slice. The pin is taken as data by a
two-flop synchronizer in its domain, and every register has a synchronous
reset from it, because ASAP7 has no scan flop with an asynchronous reset. So
assertion is synchronous too. A reset takes effect at the third edge of its
domain's clock after the pin falls (two synchronizer edges and the register's
own), and that clock must run while the pin is low. The lane synchronizes
``core_rst_n`` itself, so its release can differ by a cycle from the top's,
and the reset handshake absorbs that.

No port accepts a transfer while the logic behind it is in reset. At the top
the synchronizer output clears the port ready registers and the line buffers,
and a second flop resets the rest of the logic one core cycle later. Every
ready and ``lineC_valid`` is therefore low in every cycle in which the logic
behind it is in reset, and the top leaves reset one cycle after its
synchronizer. The register bus to the lanes is taken as up two core cycles
after that.

Reset handshake
---------------

The two sides of a lane are reset apart, so the crossing FIFOs are flushed by a
handshake between them (``lane_link``). A reset on either side raises a request
that holds until the other side echoes it back. The core side also raises its
request while it sees a lane request, because it can leave reset before
``lane_clk`` has run, and its first echo would then come from a lane flop that
is not yet reset. It takes ``lane_rst_n`` as well, through a synchronizer of
its own in core_clk, and holds its request while the pin is low, so the link
falls and the ports close within the bound of the PURUS-MLP interface, section
Resets, also while ``lane_clk`` has no edge, as in a rate handover. While a
request or its echo is seen, both sides stop moving their pointers, and each
side clears its pointers only once it knows that the other has stopped, so
neither ever sees the other's pointers jump. Read bursts that arrive while
either side is stopped are discarded and not counted.

The lane side starts running once the handshake is done and its L pipeline is
empty. A codeword that L1 read before a core reset is therefore still driven
whole, and a core reset never leaves a lone half-burst on DFI. Only a lane
reset can cut a write burst.

``ctl_link_up`` rises when all of these hold:

* the core side's handshake is done and it has seen the lane side running,
* the rate the lane runs (``ctl_rate_lo``) equals the rate the PHY
  acknowledges (``ctl_phy_lo``).

Once up, the link stays up through a rate switch. The rate condition covers a
core reset that lands between a flip of ``rate_select`` and the PHY's
acknowledgement (CE1).

The handshake's round trip keeps the link low for at least six core cycles
after a lane reset. The top needs two core cycles to pass a write out of its
port register and three for a tag, so everything sent under the old link
reaches the lane while the link is still down (CE4). The lane discards a
write that reaches it while its link is down. A tag that reaches it while the
link is down or the quiet window runs is queued as poisoned.

Quiet window
------------

The PHY cannot be stalled, so reads already issued to the DRAM keep arriving
after a core or lane reset. Once the handshake is done, each lane counts the
lane cycles in which ``dfi_rddata_valid`` is low and restarts the count on
every valid cycle. The window has passed when the count reaches
``QUIET_WINDOW`` (256 after a core reset), and only then does the lane accept
tags or flip ``rate_select``. Without the window, a tag accepted in the first
cycle after a reset would take the first stale line, and every later line
would be shifted by one.

``QUIET_WINDOW`` is a core_clk register, and software can write it at any time,
also while the window runs. Its 16 bits reach the lane side through a two-flop
bus synchronizer, and the count is compared with the synchronized value in
every lane cycle. The window passes only when the comparison holds in two
consecutive cycles, which rejects a value caught half changed if that value
lasts a single lane cycle. To keep it to one cycle, the constraints bound the
path of every bit from the ``QUIET_WINDOW`` register to the synchronizer's
first stage to half a lane_hi period (416.7 ps), in every functional mode and
in the lane's view constraints.

``QUIET_WINDOW`` must be longer than the longest DRAM read latency in lane
cycles. A value of 0 removes both protections, the refusal of tags and the wait
before a flip.

Core reset alone
----------------

The top's core logic and every lane's core side are reset, and through the
handshake each lane's lane side stops and flushes too. ``rate_select`` and the
mux are not reset, so a lane changes rate only when a switch in progress flips
before the lane side sees its request fall (section Rate switch). Both FIFOs
empty, the tag queues empty and the top's credit counters go to zero. Accepted
writes that L1 has not yet read are discarded, and lines not yet released are
lost. Stale bursts that reach the read FIFO after the handshake find no tag
outstanding, and are dropped and counted as unexpected.

Lane reset alone
----------------

Lane N's lane side and its clock mux are reset, and the lane returns to
lane_hi, as the PHY does with the same reset. While the mux hands over between
the PHY clocks, ``lane_clk`` has no edge and the lane side's reset waits for
the new clock, so the PHY rate output is also cleared by the mux's lo-side
reset, whose clock keeps running. The path from the lo-side reset to
``lane_rate_lo`` is bounded like the reset pin and has no hold check, since it
changes the output only while ``lane_rst_n`` is low and the PHY slice is in
reset with the same pin. The
testbench asserts that, while the pin is high, ``lane_rate_lo`` moves only as
its lane_clk register can: a rise on a ``lane_hi_clk`` edge, a fall on a
``lane_lo_clk`` edge, and once for each switch. The lane's core side is not reset. It sees the handshake, drops ``ctl_link_up``, which forces the top's
credit counter for the lane to zero, and enters poison mode. In poison mode
every outstanding tag is returned as a poisoned burst (data and meta zero,
flags 1111), one a core cycle, ahead of any data. That includes the missing
burst of a half-returned line and a tag still in the top's port register at
the reset. A burst popped from the read FIFO while poisoned tags drain is
dropped and counted as unexpected. Poison mode ends once the link is up, the
quiet window has passed and the tag queue and the tag port register are
empty.

The bank stores a line that has a poisoned burst with all eight flags set, and
the channel zeroes its data and meta as it reads the line out. A line whose
first burst is already held in the bank is therefore poisoned whole.

A lane reset can end a write burst after its first half, and writes accepted
for the lane but not yet on DFI are lost with the PHY's own state. The read
pairing restarts in every lane cycle with ``dfi_rddata_valid`` low, so a
half-burst left alone by the reset is dropped uncounted and the next burst
pairs correctly (CE2). Out of reset the lane side pairs nothing until it has
seen a cycle without ``dfi_rddata_valid``, because a run may still be streaming
through the release and its first valid cycle may carry a second half. When the
handshake is done the link comes up, the lane grants ``FIFO_DEPTH`` credits,
and tags are taken again after the quiet window.

Cfg reset alone
---------------

The AXI4-Lite block is reset, ``IRQ_ENABLE`` and ``IRQ_STATUS`` clear and
``irq`` falls. No lane changes rate, and no traffic is lost, because the lanes,
their counters, the quiet window and any rate switch in progress live in
core_clk and lane_clk logic.

Floorplan
=========

The die is a rectangle near 3.5:1, first estimated at 690 by 198 um and set
at RTL freeze to 684.504 by 208.44 um (section Sizes). The eight lanes abut the
south edge in the PHY's sub-channel order, lane 0 at the west end, with
channels of 10 um between them in the estimate and 10.152 um in the layout (at
most 12 um). Above each lane
stands its bank as a column, and the port register rows run along the north
edge. ::

          north edge: port rows (write, tag and line ports), core_clk at the centre
        +-----------------------------------------------------------------------+
      W | regs  col0 | ch0 | col1   col2 | ch1 | col3  ...  col6 | ch3 | col7   |
      e |                                                                       |
      s +--------+--+--------+--+--------+--+--------+-...-+--------+--+--------+
      t | lane 0 |  | lane 1 |  | lane 2 |  | lane 3 |     | lane 6 |  | lane 7 |
        +--------+--+--------+--+--------+--+--------+-...-+--------+--+--------+
          south edge: DFI of each lane, PHY clocks between its write and read groups

Column N stands above lane N and holds bank N%2 of channel N/2. The logic of
channel C (bank control, holding registers, order queue and output buffer)
sits between columns 2C and 2C+1, near the north edge.

Lane
----

For the first outline a lane was estimated at 26,000 cells at six FIFO
entries, about 0.135 um2 each, starting at 52% utilization::

    area = 26,000 x 0.135 um2 / 0.52 = 6,750 um2, so about 74 um x 92 um

Its DFI registers form a band along its south edge under their pins, the write
group west and the read group east, with the clock mux and delay chain at the
centre of the band beside the PHY clock pins. The lane-clock logic fills the
southern two thirds and the core side the northern third, under the north
pins. Every lane port except DFI and its clocks is on the north edge, on M3 and
M5. The lane routes on M2 to M6.

Top
---

Each bank column has ``u_data0`` at the bottom, ``u_data1`` above and
``u_meta`` on top, with a 12 um pin channel on the west side, where the SRAM
pins are on M4::

    width  = 33.25 um (fakeram7_64x256) + 12 um channel   = 45 um
    height = 46.8 + 46.8 + 6.0 um (fakeram7_64x28)         = 100 um

The outline follows from the lanes and columns::

    width  = 8 x 74 um + 7 x 10 um + 2 x 14 um margin      = 690 um
    height = 92 um (lane) + 100 um (column) + 6 um (ports) = 198 um
    aspect = 690 / 198                                     = 3.5

The 28 um left over are split between the two ends, for the escape routes of
the west pins and the end rows. The register block sits in the north-west
corner beside the AXI4-Lite pins, and the rest of the strip above each lane
carries its write and tag routes. The top routes to M7, and over a lane it has
only M7, so top wiring runs east and west in the strip above the lanes.

Pin edges
---------

=====  =================================================  =====  ==============================================
Edge   Ports                                              Pins   Room
=====  =================================================  =====  ==============================================
north  write, tag, line, ``core_clk`` and ``core_rst_n``  4,362  6,288 slots on M5 and M7 at every fourth track
south  DFI, PHY clocks, reset and rate of each lane       2,360  385 slots a lane on M5 at every fourth track
west   AXI4-Lite, ``irq``, cfg clock and reset, test      528    1,031 slots on M4 at every fourth track
=====  =================================================  =====  ==============================================

A lane's south span takes 295 pins in 74 um, 77% of its slots. Each lane's
``laneN_hi_clk``, ``laneN_lo_clk`` and ``laneN_rst_n`` sit between its write
and read DFI groups, next to the mux.

Power grid
==========

The lane grid has M1 and M2 rails along the rows, M5 straps, and M6 straps
that are the lane's supply pins. The top grid adds M7 straps over everything, a
macro grid on the SRAMs' M4 rails, and M8 and M9 straps that are the block's
supply pins.

The static drop limit of 2% per rail is split between the levels, because a
lane cell sees the top's drop at the lane's M6 pins plus the lane's own. The
top takes the larger share, since it carries every lane's current and the
SRAMs' power::

    SRAMs = 16 x 4 mW (64x256) + 8 x 1 mW (64x28)  = 72 mW (estimate)
    lane  = 0.8% of 0.7 V                           = 5.6 mV
    top   = 1.2% of 0.7 V                           = 8.4 mV

The SRAM figures are estimates, so the top's drop is an estimate too.

The top's straps are sized from the currents that sign-off works with, where
each SRAM takes its Liberty power plus the estimate above (about 6.9 mW for a
64x256 and 3.8 mW for a 64x28) and each lane its own run's 15.6 mW, so a lane
draws 22 mA and a meta SRAM 5.5 mA. A lane's current enters through the top's
M7 straps over it, which hand it to M8 straps and those to M9, where the SoC
feeds the block. On a strap that collects current evenly along its length and
is fed at both ends a distance L apart, the drop is i R L^2 / 8, with i the
current and R the resistance per um. At 0.401 ohm per square, M7 (0.544 um)
has 0.74 ohm/um and M8 (1.6 um) 0.25 ohm/um::

    lane, 84 x 94 um, 22 mA
    M7 every 10.8 um, M8 every 21.6 um:  30 uA/um x 0.74 x 21.6^2 / 8 = 1.3 mV
                                         (8 M7 straps a net, 2.8 mA each over 94 um)
    M7 every 5.4 um,  M8 every 10.8 um:  15 uA/um x 0.74 x 10.8^2 / 8 = 0.16 mV
    M8 over the lane, M9 every 21.6 um:  61 uA/um x 0.25 x 21.6^2 / 8 = 0.9 mV
    M8 over the lane, M9 every 10.8 um:  31 uA/um x 0.25 x 10.8^2 / 8 = 0.11 mV

Halving a pitch halves both the current of each strap and its span, so each
term falls eightfold. The grid therefore has M7 straps every 5.4 um over the
lanes, and M8 and M9 straps every 10.8 um over the whole block; M8 and M9 carry
no signals. The row of meta SRAMs has a pair of M8 straps over it, M7 straps
every 4.32 um, M6 straps every 2.16 um and M5 straps every 1.08 um of its own,
since each of its 6 um tall SRAMs feeds its 5.5 mA up through eight thin M4
rails a net. These few terms leave out the spreading of a block's current over
the grid, which sign-off's analysis holds, so its drop is the figure that
counts.

Sizes
=====

Both levels are synthesized at the slow corner with the requirements' clocks.
The top's figures count its own cells, with the lanes and SRAMs as blocks. The
first synthesis (commit 4c276b6) gave 17,299 lane cells and 44,233 top cells
after the protocol models' fixes, and corrected the plan's estimates. The
figures below are those at RTL freeze, from the synthesis of commit d5f7727
(``make synth-lane synth-top``), whose RTL is that of commit 166607f.

=====================================  ======  ======
Item                                   Lane    Top
=====================================  ======  ======
cells, planned                         24,000  16,000
cells, synthesized                     18,328  45,600
registers                              5,592   12,617
inverters                              3,758   14,344
AO32 cells                             2,924   12,514
cell area (um2)                        2,982   6,587
``cells`` setting of the limits        48,000  32,000
scan chains built, at most 300 flops   20      48
SLVT share, at most                    25%     25%
=====================================  ======  ======

The lane synthesizes to 18,328 cells at six FIFO entries, the top of the
accepted range and so the depth that brings it nearest to its planned 24,000.
Its registers are mostly the two FIFOs (3,230 flops at six entries) and the
pipeline registers W1, L1, L2, R1 to R3 and C1 (about 1,550). The tag queue of
32 IDs, the counters and the control add the rest. The lane stays under its
plan, so the write credit loop keeps its six entries.

The top synthesizes to 45,600 cells of its own, or 45,632 with its eight lanes
and 24 SRAMs, as the synthesis report counts them. Its 12,617 registers are
the holding registers (266 a bank), the output buffers (about 1,620 a
channel), the north port registers (272 a lane), the order queues and the
register block. The kit's scan flops and their plain twins have only an
inverted output, and the registers keep their polarity, so most of the 14,344
inverters stand behind flops. Synthesis adds no clock gates on enables, so a
register that loads on an enable gets a multiplexer, and these are most of the
12,514 AO32 cells. The top is thus well above its plan of 16,000 cells and above the
``cells`` setting of 32,000, though within the 1.5 times that the size check
allows, and this stays open. Its cell area is 31,467 um2 with the SRAMs.

The planned total is 8 x 24,000 + 16,000 = 208,000 cells. At RTL freeze the
design synthesizes to 8 x 18,328 + 45,600 = 192,224 cells, about 192,000.
Layout adds buffers, mostly for hold on the top's input-port and SRAM write
paths. The routed top holds 112,810 cells besides fill, 67,360 of them buffers
(``make measure-layout``, build of ed278d6).

The chain counts leave room above the minimum::

    lane: 5,592 / 300  = 18.6, so 19 chains at least, 20 built
    top:  12,617 / 300 = 42.1, so 43 chains at least, 48 built

The chains came out at 274 to 285 flops in the lane and 208 to 265 at the top
(``make measure-layout``, build of ed278d6). The scan ports are in the RTL from
the start, and the PURUS-MLP interface gives their bit assignment.

Outline at RTL freeze
---------------------

The lane's cells, with the scan swap and the taps, take 3,394 um2, which at
the starting utilization of 52% needs 6,527 um2 of core. A core of 1,332 sites
by 334 rows gives 6,486 um2 (52.3%), and 1.08 um around it gives the outline::

    lane width  = 1.08 + 71.928 + 1.08                       =  74.088 um
    lane height = 1.08 + 90.18 + 1.08                        =  92.34 um
    top width   = 10.368 + 8 x 74.088 + 7 x 10.152 + 10.368  = 684.504 um
    top height  = 208.44 um

Lane and SRAM origins sit on a 0.432 um grid in x and a 2.16 um grid in y, so
that their pins fall on the top's tracks, and that sets the 10.152 um channels
and the 10.368 um ends. The top's height stacks 2.16 um of DFI stubs, the lane,
4.32 um for the lane's north pins, the SRAM column and the port register rows.
The outline is 3.28 to 1, and it joins the limits as a goal on the die area
(6,842 um2 a lane, 142,700 um2 the top).

Protocol models
===============

The ordering rules of the data path are model-checked in Murphi at the
smallest sizes at which requests collide. ``make model`` runs both models
outside CI, with rumur 2025.02.02, C compiled with ``-O2 -mcx16`` and four
threads.

The message model covers one channel. Lane 0 carries the whole protocol
(writes and credits, tags and read bursts, the rate switch, and a core reset
and a lane reset at any point of the traffic), and lane 1 carries tags and
reads only, so that both banks meet in the order queue. A message that its
receiver does not expect is an error. The model checks that no FIFO entry,
tag or ring slot is taken twice, that the PHY sees every write once, in order
and whole, that every line carries its own tag's data and is poisoned exactly
when a lane reset caught its tag, that lines leave in acceptance order, and
that no state deadlocks.

The bank pipeline model follows one channel of the top cycle by cycle, with
both banks, their holding registers and rings, the order queue and the output
buffer, and only the stalls that the plan states. It checks the same
ownership, data and order properties, that a drained state stays reachable,
and that once primed with ``lineC_ready`` high the output never idles while a
line is waiting.

=================  ===============================================  =========  ========  ======
Model              Sizes                                            States     Run time  Result
=================  ===============================================  =========  ========  ======
``messages``       ``FIFO_DEPTH`` 2, 2 tags a lane, 2 ring slots    8,047,048  89 s      pass
                   a bank, order queue 4, 2 IDs
``bank_pipeline``  2 ring slots a bank, order queue 4, line         433,536    81 s      pass
                   numbers modulo 8
=================  ===============================================  =========  ========  ======

The message model leaves out cycle timing and throughput, error flags other
than poison, the clock mux itself (the rate-switch pulse test checks its
pulses), the register bus, the cfg reset, lane 1's writes, switch and reset,
and more than one reset of each kind. The bank pipeline model leaves out
resets and poisoned lines, which take the same path as data.

Counterexamples
---------------

The message model broke the protocol as first written in four places. Each is
fixed in the RTL, listed in the PURUS-MLP design review as DR-17 to DR-20, and
carried by a testbench run.

CE1, core reset between the flip and the PHY's acknowledgement.
   A switch to lane_lo is under way and the lane has flipped ``rate_select``.
   A core reset clears the top's switch state before ``lane_rate_ack``
   follows, the link comes back, and the PHY returns data at lane_hi to a
   lane running at lane_lo. We now raise ``ctl_link_up`` only when the PHY's
   acknowledged rate equals ``rate_select`` (section Reset handshake).

CE2, lane reset inside a read burst.
   The reset lands after the first half of a burst, and the PHY keeps
   returning the read. Pairing halves by counting valid cycles from reset
   joins the second half of one burst with the first half of the next, and
   every later line is torn. Halves now pair within each run of consecutive
   valid cycles, and a lone half is dropped without being counted.

CE3, rate switch just after a core reset.
   Reads are outstanding at a core reset. The top's counts restart empty, so a
   switch requested right after link up drains at once, and the lane flips
   ``rate_select`` while the PHY still returns the read. The lane now flips
   only after its quiet window has passed since the last core or lane reset
   (section Rate switch).

CE4, link raised while a write is in flight.
   A lane reset takes the link down while a write sent under the old credits
   is still in the top's port register. If the link came back and granted
   ``FIFO_DEPTH`` credits before that write arrived, the FIFO would have to
   hold ``FIFO_DEPTH + 1`` writes. The link now stays low at least six core
   cycles after a lane reset, writes that reach the lane while it is down are
   discarded, and tags that reach it while it is down or the quiet window
   runs are returned poisoned.

Decisions
---------

Writing the models fixed the rules below. Each is stated once, in the section
named.

#. The link-up conditions and the minimum link-low time (section Reset
   handshake).
#. ``ctl_link_up`` and ``wr_credit`` leave the lane from the same register
   stage (section Crossing FIFOs and write credits).
#. A core reset lets a codeword already in L1 finish, so only a lane reset can
   cut a write burst (section Reset handshake).
#. Tags that reach a lane while its link is down or its quiet window runs are
   returned poisoned (section Reset handshake).
#. Poisoned bursts go ahead of any data, and bursts popped while they drain
   are dropped and counted as unexpected (section Lane reset alone).
#. Half-burst pairing restarts in every cycle without valid (section Lane
   reset alone).
#. The flip waits for the quiet window (section Rate switch).
#. ``QUIET_WINDOW`` must exceed the longest DRAM read latency, and 0 removes
   both protections (section Quiet window).
#. A switch to the current rate closes, drains and reopens the ports without
   touching the clock (section Rate switch).
#. The bank frees a slot and pops the order queue when the line's SRAM read
   is issued, and ``tagN_ready`` is registered from the ring's next state
   (section Ordering).

The models also rest on two assumptions that they do not check. The DRAM read
latency is longer than a tag's path from the top's port register into the
lane's tag queue, and the read FIFO never fills, because the core side pops a
burst every core cycle against at most 0.6 arriving.
