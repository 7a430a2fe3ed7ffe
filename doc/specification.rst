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
must match both.

Syndrome fanout
---------------

The 10-bit syndrome feeds 272 correctors, one per codeword bit. A single copy
would give every syndrome bit a fanout of 272, and its buffer tree would have
to fit in the same 833 ps cycle as the decode. R3 therefore registers the
syndrome four times, and each copy drives one quarter of the correctors::

    272 correctors / 4 copies = 68 correctors per copy

Each copy is placed beside its quarter of the R4 registers. The copies add 30
registers to the lane.

Crossing FIFOs and write credits
================================

Both directions cross between lane_clk and core_clk through a FIFO of
``FIFO_DEPTH`` entries, with flop storage written in the writer's clock and
Gray-coded pointers passed through two-flop synchronizers. A reset of either
side flushes both, and each side stays in reset until both are out of it.

The top sends a write only when it holds a credit for that lane, so every
lane input and output can be a register on the lane's side of the boundary.
When its link comes up the lane grants exactly ``FIFO_DEPTH`` credits, and
then one more for each entry that the lane side reads.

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
first planned put about 2,000 cells on the lane with their selection logic. If the first synthesis puts the lane
far above its size estimate, we shorten the loop rather than give up the rate.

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
a single-bit wrap for every depth from 3 to 6.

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

A bank is a ring of 64 slots. A slot is allocated when a tag is accepted and
freed when its line is read into the output buffer. A lane returns its lines in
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
(``u_or``), followed by the test mux and a delay chain. Each gate's enable is
synchronized in its own source clock, and the new source is enabled only after
the old one is seen stopped::

    enable_hi <= ~rate_select & ~lo_running_seen_in_hi
    enable_lo <=  rate_select & ~hi_running_seen_in_lo

A gate changes its enable only while its clock is low, so it passes whole
pulses, and the narrowest lane_clk pulse is half a lane_hi period, 417 ps.
``rate_select`` (0 for lane_hi) is a lane_clk register beside the mux that only
the lane reset clears, and the mux's control flops are reset by the lane reset
synchronized in lane_hi_clk and lane_lo_clk.

Clock tree
----------

The PHY clocks its DFI flops 420 ps after its clock pin. The lane's DFI
registers must see the same insertion at both rates, so that the 65% outside
budget of the DFI ports holds on both sides. A delay chain on the lane_clk
root brings the tree to the target.

========  ===============================  =========  ======
Clock     Measured from and to             Insertion  Skew
========  ===============================  =========  ======
lane_clk  lane clock pin, through the mux  420 ps     80 ps
core_clk  top pin to every register        590 ps     100 ps
========  ===============================  =========  ======

The core_clk skew counts the registers of the top and all lanes. The cfg_clk
tree is padded to meet core_clk at their interface registers. The SRAM clock
pins are not part of the skew target and have their own planned offset.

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
#. The lane's core side checks that both FIFOs and the L pipeline are empty and
   flips ``rate_select``. The old gate closes, then the new one opens.
#. ``laneN_rate_lo`` follows ``rate_select``, and the PHY moves its DFI side to
   the new rate and drives ``laneN_rate_ack`` to match.
#. The top waits until ``ctl_rate_lo`` and ``ctl_phy_lo`` (``rate_select`` and
   ``laneN_rate_ack``, synchronized to core_clk) both equal the target, drops
   the request and reopens the ports.

Draining at the top first matters. If the lane alone drained, writes already
granted a credit could still be in the top's port registers and would reach
the FIFO after the clock had changed. Waiting for the PHY matters too, since
a write sent before the PHY has moved would go out at the wrong rate.

A write to ``RATE_SWITCH`` for a lane that is already switching is ignored for
that lane. A switch to the rate that the lane already runs drains the lane and
reopens it without touching the clock. A core reset aborts a switch without
changing the rate, and a lane reset ends it with the lane on lane_hi.

Reset of each domain alone
==========================

Each domain has its own asynchronous reset pin, synchronized in its domain by
two flops: ``core_rst_n``, ``cfg_rst_n`` and ``laneN_rst_n`` from each PHY
slice. Every register has a synchronous reset from its domain's synchronizer,
because ASAP7 has no scan flop with an asynchronous reset. The lane
synchronizes ``core_rst_n`` itself, so its release can differ by a cycle from
the top's, and the link-up handshake absorbs that. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

The top's core logic and every lane's core side are reset. Each lane's lane
side is held in reset with it, because a crossing FIFO flushes both sides.
``rate_select`` and the mux are untouched, so no lane changes rate. Both FIFOs
empty, the tag queues empty and the top's credit counters go to zero.
Accepted writes not yet on DFI are discarded, and lines not yet released are
lost.

The PHY cannot be stalled, so reads already issued to the DRAM keep arriving.
After the reset each lane refuses tags until ``dfi_rddata_valid`` has been low
for ``QUIET_WINDOW`` consecutive lane cycles (256 after reset), and a burst
that arrives with no outstanding tag is dropped and counted as unexpected.
Without the window, a tag accepted in the first cycle after the reset would
take the first stale line, and every later line would be shifted by one.

Lane reset alone
----------------

Lane N's lane side and its clock mux are reset, and the lane returns to
lane_hi, as the PHY does with the same reset. The lane's core side is not
reset. It drops ``ctl_link_up``, which forces the top's credit counter for the
lane to zero, and returns every outstanding tag as poisoned bursts, one a core
cycle, ahead of any new traffic. A line whose first burst is already held in
the bank is poisoned whole (data zero, all eight flags set). Writes accepted
for the lane but not yet on DFI are lost with the PHY's own state. When both
sides are out of reset the link comes up, the lane grants ``FIFO_DEPTH``
credits, and tags are taken again after the quiet window.

Cfg reset alone
---------------

The AXI4-Lite block is reset, ``IRQ_ENABLE`` and ``IRQ_STATUS`` clear and
``irq`` falls. No lane changes rate, and no traffic is lost, because the lanes,
their counters, the quiet window and any rate switch in progress live in
core_clk and lane_clk logic.

Floorplan
=========

The die is a rectangle near 3.5:1, first estimated at 690 by 198 um. The eight
lanes abut the south edge in the PHY's sub-channel order, lane 0 at the west
end, with channels of 10 um between them (at most 12 um). Above each lane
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

A lane has about 26,000 cells at six FIFO entries, about 0.135 um2 each, and
starts at 52% utilization::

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

Size estimates
==============

===================================  ======  ======
Item                                 Lane    Top
===================================  ======  ======
cells, planned                       24,000  16,000
cells, estimated                     26,000  22,000
registers, estimated                 5,100   12,000
scan chains, at most 300 flops each  20      48
SLVT share, at most                  25%     25%
===================================  ======  ======

The lane's registers are mostly the two FIFOs (3,230 flops at six entries) and
the pipeline registers W1, L1, L2, R1 to R3 and C1 (about 1,550). The tag queue
of 32 IDs, the counters and the control add a few hundred more. The top's are
the holding registers (266 a bank), the output buffers (about 1,620 a channel),
the north port registers (272 a lane), the order queues and the register
block. The top's
estimate grows past the 16,000 cells planned because of the holding registers
and three-line buffers. The planned total is 8 x 24,000 + 16,000 = 208,000
cells, and the estimate 8 x 26,000 + 22,000 = 230,000. Both levels' sizes are
corrected at the first synthesis, and the run record of that synthesis gives
the figures.

The chain counts leave room above the minimum::

    lane: 5,100 to 5,300 / 300 = 17 to 18 chains at least, 20 built
    top:  12,000 / 300         = 40 chains at least, 48 built

The scan ports are in the RTL from the start, and the PURUS-MLP interface gives
their bit assignment.

Protocol models
===============

The ordering rules of the data path are model-checked in Murphi ahead of the
RTL, at the smallest sizes at which requests collide. There are two models. The message model covers the messages
between the top and a lane, and a message that a state does not expect is an
error in it. The bank pipeline model follows one channel cycle by cycle, with
both banks, their holding registers and rings, the order queue and the output
buffer. ``make model`` runs both, outside CI. Their findings, and what the
models' writer had to decide, are added to this section as the runs complete.
