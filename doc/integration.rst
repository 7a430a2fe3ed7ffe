=============================
PURUS-MLP integration notes
=============================

PURUS-MLP is delivered as one hardened block, ``mlp_top``, with its eight lanes
(``mlp_lane``) already placed and routed inside it. It sits between the memory
controller's core logic and the four LPDDR6 PHYs, with its south edge against
the PHY slices. The ports and registers are specified in the PURUS-MLP
interface, and the design in the PURUS-MLP specification.

``mlp_lane`` is signed off. ``mlp_top`` is not signed off yet: its release run
passes every sign-off check but electrical, and section Open items lists what
it still misses. Figures below name the build they come from: both levels'
layouts are the release run's build (commit d42a249, the top's layout of
commit 83af4a6, the lane's of commit 5d3dced), and the RTL differs from that
of commit 166607f only by the repairs of 7d07e38, f1a8db4 and a042123.

Instantiation
=============

The block has no parameters to set at integration. Ports follow the pattern
of the interface tables, with the lane or channel number in the name::

    mlp_top u_mlp (
      .core_clk        (mc_core_clk),
      .core_rst_n      (mc_core_rst_n),
      .cfg_clk         (mc_cfg_clk),
      .cfg_rst_n       (mc_cfg_rst_n),
      .lane0_hi_clk    (phy0_slice0_hi_clk),
      .lane0_lo_clk    (phy0_slice0_lo_clk),
      .lane0_rst_n     (phy0_slice0_rst_n),
      .lane0_rate_lo   (phy0_slice0_rate_lo),
      .lane0_rate_ack  (phy0_slice0_rate_ack),
      .dfi0_wrdata     (phy0_slice0_wrdata),
      .dfi0_wrdata_en  (phy0_slice0_wrdata_en),
      .dfi0_rddata     (phy0_slice0_rddata),
      .dfi0_rddata_valid (phy0_slice0_rddata_valid),
      .wr0_valid       (mc_wr0_valid),
      .wr0_ready       (mc_wr0_ready),
      .wr0_data        (mc_wr0_data),
      .wr0_meta        (mc_wr0_meta),
      .tag0_valid      (mc_tag0_valid),
      .tag0_ready      (mc_tag0_ready),
      .tag0_id         (mc_tag0_id),
      .line0_valid     (mc_line0_valid),
      .line0_ready     (mc_line0_ready),
      .line0_data      (mc_line0_data),
      .line0_id        (mc_line0_id),
      .line0_meta      (mc_line0_meta),
      .line0_flags     (mc_line0_flags),
      // lanes 1 to 7 and channels 1 to 3 alike, then AXI4-Lite, irq and test
      ...
    );

Lane N belongs to sub-channel N in the PHY's order, and the two sub-channels
of channel C are lanes 2C and 2C+1. The lanes abut the south edge in that
order, lane 0 at the west end, so each PHY slice must face its own lane.

Outline and pins
================

=========  =====================  ==========  ======================
Level      Outline (um)           Area (um2)  Signal routing layers
=========  =====================  ==========  ======================
mlp_top    684.504 x 208.44       142,678     M2 to M7
mlp_lane   74.088 x 92.34         6,841       M2 to M6
=========  =====================  ==========  ======================

The outlines are those of RTL freeze. The lanes stand in R0 at a pitch of
84.24 um from x = 10.368 um, 2.16 um above the south edge, so the channels
between them are 10.152 um wide. The top uses M8 and M9 only for its supply
straps, and the SoC must not route signals over the block.

Every pin is placed by the flow's pin scripts, which find the ports by name
and spread each group evenly along its edge, alternating between two layers
so that neighbours sit on different tracks.

===============  ======  ==========================================================  ======
Level and edge   Pins    Ports                                                       Layers
===============  ======  ==========================================================  ======
top, south       2,360   DFI, PHY clocks, reset and rate of each lane                M3, M5
top, north       4,362   write, tag and line ports, ``core_clk``, ``core_rst_n``     M5, M7
top, west        528     AXI4-Lite, ``irq``, ``cfg_clk``, ``cfg_rst_n``, test ports  M4, M6
lane, south      295     DFI, PHY clocks, reset and rate                             M3, M5
lane, north      675     every core-side port, ``core_clk``, test ports              M3, M5
===============  ======  ==========================================================  ======

A lane's south edge runs from west to east as ``dfi_wrdata[0]`` to
``dfi_wrdata[143]`` and ``dfi_wrdata_en``, then ``lane_hi_clk``,
``lane_lo_clk``, ``lane_rst_n``, ``lane_rate_lo``, ``lane_rate_ack``, then
``dfi_rddata_valid`` and ``dfi_rddata[0]`` to ``dfi_rddata[143]``. Each of the
top's south pins lies straight below the lane pin that it joins, on the same
layer, 2.16 um away. The DFI and rate pins are joined by a bare stub with no
buffer of the top's, so the PHY drives, or is loaded by, the lane's own port
buffer. ``make measure-ports`` finds that buffer alone behind each of the
2,352 top ports that reach a lane pin straight (build of d42a249, 0
failures).

On the north edge each channel has one row over lanes 2C and 2C+1: lane 2C's
write and tag ports, then line C, then lane 2C+1's write and tag ports.
``core_clk`` and ``core_rst_n`` sit at the centre, between lanes 3 and 4, on
M5. On the west edge the test ports fill the lower 70% (``scan_clk`` in the
middle of them) and ``cfg_clk``, ``cfg_rst_n``, AXI4-Lite and ``irq`` the rest,
beside the register block in the north-west corner.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M8 and
M9 straps, 1.6 um wide at a pitch of 21.6 um. Inside, the top's M7 straps
(10.8 um pitch) cross every lane and join the lane's own supply pins, which
are its M6 straps (0.288 um wide at a pitch of 5.4 um).

The specification's static drop limit is 2% of the supply on each rail,
counted from the block's supply pins. The drop of the SoC's grid down to
those pins is not part of it. Since a lane cell sees the top's drop plus the
lane's own, the limit is shared between the levels:

=========  ========  ==========================  ========================
Level      Share     Measured                    Run
=========  ========  ==========================  ========================
mlp_lane   0.8%      0.50%                       lane sign-off, d42a249
mlp_top    1.2%      1.11% (VDD), 0.79% (VSS)    top sign-off, d42a249
=========  ========  ==========================  ========================

The top's drop rests on estimated SRAM power (4 mW for each 64x256 and 1 mW
for each 64x28), so it is an estimate. Its worst point on VDD is at the meta
SRAMs by the north edge, and on VSS over lane 3; both are open items. The meta
SRAM row has M8 straps of both nets over it and M6 and M7 straps of its own.

Clocks
======

Every clock is created on its own pin with no source latency, and the
constraints assume that the SoC delivers it there with the edges below. The
one exception is the PHY's DFI clock, which is described after the table.

==================  ==========  ==================  ===============================================
Pin                 Frequency   SDC name            Source and requirement
==================  ==========  ==================  ===============================================
``laneN_hi_clk``    1,200 MHz   ``lane_hi_N``       PHY slice N (14,400 MT/s / 12)
``laneN_lo_clk``    889 MHz     ``lane_lo_N``       PHY slice N (10,667 MT/s / 12)
``core_clk``        1,000 MHz   ``core_clk``        the memory controller's core clock
``cfg_clk``         500 MHz     ``cfg_clk``         ``core_clk`` divided by two, rising edges aligned
``scan_clk``        100 MHz     ``scan_clk``        the test controller, shift only
==================  ==========  ==================  ===============================================

The two lane clocks of a slice are asynchronous to each other and to
``core_clk``. Both must run whenever lane N is in use, and in particular
during a rate switch and during a lane reset. The lane stops the old clock at
its own gate before it starts the new one, and the lane reset parks the lo
side of the mux in the lo clock, so a stopped source would hold the switch or
the reset forever. ``scan_clk`` may be stopped in functional use.

``cfg_clk`` is synchronous to ``core_clk`` at half its rate, and its rising
edges coincide with every second rising edge of ``core_clk``. The constraints
create both clocks on their pins without latency, so the pair is timed as one
synchronous domain, and the SoC must deliver the two pins with aligned rising
edges. Inside the block the ``cfg_clk`` tree is padded to meet
``core_clk`` at the interface registers between the two. It lands 5.9 ps
late at SS and 12.7 ps early at FF (``make measure-clocks``, d42a249), which
the related-clock timing of the function modes covers. Any skew that the SoC
adds between the two pins adds to this, and must be covered by timing the pair
at chip level.

DFI clock
---------

The PHY clocks its DFI flops some time after its clock pin, behind its own
tree. The top's constraints therefore time the DFI ports against a virtual
clock per lane, ``lane_clk_N``, with the period of the selected rate and a
source latency equal to the PHY's insertion. The lane's own DFI registers sit
at the same insertion, through the rate mux and a delay chain, so that the 65%
outside budget holds in both directions.

The requirements give the PHY's insertion as 420 ps, and we take that as the
slow corner's. The PHY's tree is on the same die, so we take it to follow the
corners as the lane's own DFI tree does:

=========  ===============================  ===============================
Corner     Lane's DFI tree (lane's views)   PHY insertion in the top's SDC
=========  ===============================  ===============================
slow       433.8 ps                         420 ps
typical    314.2 ps                         304 ps
fast       245.3 ps                         237 ps
=========  ===============================  ===============================

The constraints pick the corner from the Tcl or environment variable
``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``), and take the slow
corner's 420 ps when it is not set. A chip-level timing run at the typical or
fast corner must set it, or DFI hold is timed against the slow insertion.

With 420 ps at every corner, the first routed top (build of 0efa552) missed
DFI output hold by 141 ps at FF, and no layout could meet that and DFI setup
at SS together. The question for the PHY's owner is therefore: what
is the PHY's insertion from its clock pin to its DFI flops at the typical and
fast corners, and does it track the corner as assumed? The constraints also
take the PHY's clock output and the block's clock pin as one point, so the wire
between them must stay short, as it does with each slice facing its lane.

Insertion inside the block
--------------------------

===============================  ======================  ============================  ==========================
Clock                            Target                  Measured at SS                Run
===============================  ======================  ============================  ==========================
lane_clk, pin to lane flops      420 ps, skew <= 80 ps   438.7 ps (func_hi),           ``make measure-clocks``,
                                                         442.4 ps (func_lo),           d42a249
                                                         skew 8.2 ps
core_clk, top and lane flops     590 ps, skew <= 100 ps  591.6 ps mean, 573.0 to       ``make measure-clocks``,
                                                         618.1 ps (skew 45.1 ps)       d42a249
scan_clk in shift, every flop    none                    658.2 to 812.1 ps             ``make measure-clocks``,
                                                                                       d42a249
===============================  ======================  ============================  ==========================

At the fast corner core_clk reaches every flop at 356.0 ps on average (skew
37.3 ps); the typical corner is not recorded.
The Liberty views carry each corner's insertion in their clock arcs.

Resets
======

``core_rst_n``, ``cfg_rst_n`` and each ``laneN_rst_n`` are active low and
asynchronous. Each is taken by a two-flop synchronizer in its own domain, and
every register behind it has a synchronous reset, because the kit has no scan
flop with an asynchronous reset. The clocks below must therefore run while a
reset is low, and the reset must stay low for at least the time given.

===============  ==================================  ===================================  ==================================
Pin              Clocks that must run                Takes effect                         Low for at least
===============  ==================================  ===================================  ==================================
``core_rst_n``   ``core_clk``                        third ``core_clk`` edge              4 ``core_clk`` cycles (4 ns)
``cfg_rst_n``    ``cfg_clk``                         third ``cfg_clk`` edge               4 ``cfg_clk`` cycles (8 ns)
``laneN_rst_n``  ``laneN_hi_clk``, ``laneN_lo_clk``  third edge of lane N's lane clock    16 ``laneN_lo_clk`` cycles (18 ns)
===============  ==================================  ===================================  ==================================

The lane reset is the longest because the lane must clear its rate select in
its own lane clock and park the lo side of its clock mux before the hi clock
may start, and at the lo rate that takes the lo clock that is being stopped.

No order is required between the resets, in assertion or release. At power-up
all of them should be asserted together with every clock running, and may then
be released in any order. The testbench releases ``cfg_rst_n`` first, then
``core_rst_n``, then the lanes one by one, and the four-state reset check
(``make reset-x``) releases each after its own minimum time. Each reset can
also be applied alone in operation, and the PURUS-MLP specification says what
each does.

``laneN_rst_n`` must be the reset of PHY slice N's DFI side, because the lane
and the PHY both return to the hi rate with it. After a lane reset the lane's
link stays down for at least six core cycles, and until ``laneN_rate_ack`` is
back at 0. After a core or lane reset, the lane accepts tags again only once
its read bus has been quiet for ``QUIET_WINDOW`` lane cycles (256 after a core
reset).

Memory controller rules
=======================

The controller must keep three rules that the block cannot enforce:

* A read may be issued to the DRAM only after its tag has been accepted on
  ``tagN_valid``, since read data that finds no outstanding tag is dropped.
* One tag stands for one line, which is two consecutive bursts on the lane's
  sub-channel.
* The PHY's write latency is programmed for the lane's fixed DFI pipeline:
  two lane cycles from the FIFO read to the first half-burst at the pins and
  three to the second, at both rates.

``QUIET_WINDOW`` must be programmed longer than the longest DRAM read latency
in lane cycles.

Rate switch
===========

Software switches a lane's rate through two registers of the PURUS-MLP
interface. ``RATE_SWITCH`` (0x010) starts a switch for each lane N whose bit N
is set, to the lo rate if bit 8+N is 1 and to the hi rate if it is 0.
``RATE_STATUS`` (0x00C) shows, for lane N, the lo clock in bit N, a switch in
progress in bit 8+N, the PHY's lo rate in bit 16+N and the link up in bit
24+N. A switch runs as follows:

#. Software writes ``RATE_SWITCH``. The block closes ``wrN_ready`` and
   ``tagN_ready``, and bit 8+N of ``RATE_STATUS`` rises before the write is
   answered.
#. The block waits until its port registers for the lane are empty, all write
   credits are back and no tag of the lane is outstanding.
#. The lane waits until its FIFOs and pipelines are empty and its quiet window
   has passed since the last reset, then flips its rate select. The old clock
   stops on a whole pulse before the new one starts, so no lane_clk pulse is
   shorter than 417 ps.
#. ``laneN_rate_lo`` follows one lane cycle later, 1 for the lo rate.
#. PHY slice N moves its DFI side to the new rate and then drives
   ``laneN_rate_ack`` to the same level.
#. The block reopens the lane's ports once both the lane's select and
   ``laneN_rate_ack`` show the target, and bit 8+N of ``RATE_STATUS`` falls.
   Software polls that bit.

``laneN_rate_ack`` is taken as an asynchronous level and synchronized in
``core_clk`` inside the lane. It must change only in answer to
``laneN_rate_lo``, or return to 0 with the lane reset. The ports stay closed
until the two match, so a slow PHY only lengthens the switch. The same holds
after any reset, since the lane's link does not come up while
``laneN_rate_ack`` and ``laneN_rate_lo`` differ.

A switch to the rate that the lane already runs closes, drains and reopens
the ports without touching the clock. A switch requested while the lane is
already switching, or while its link is down, is ignored for that lane. A
core reset ends a switch, and the rate changes only if the lane flips before
it sees the request fall (PURUS-MLP interface, section Where requests meet). A
lane reset ends a switch with the lane and the PHY on the hi rate. The other
lanes are not affected.
The rate-switch test (``make rate-switch``) checks each direction with traffic
on both sides.

Test
====

``test_mode`` is a static pin. It is held at 1 for the whole scan test and at
0 in functional use. With it high, ``scan_clk`` replaces every clock root in
the block, the lane clock muxes included, and ``scan_en`` at 1 shifts the
chains. Shift at 100 MHz is the only timed test mode. Capture (``scan_en`` at
0 with ``test_mode`` at 1) is not among the constrained modes.

=========  ======  ==============================  ===============================
Level      Chains  ``scan_in``, ``scan_out`` bits  Flops a chain
=========  ======  ==============================  ===============================
lane N     20      20N to 20N+19                   274 to 285 (limit 300)
top        48      160 to 207                      211 to 265 (limit 300)
=========  ======  ==============================  ===============================

A full load takes 285 shift cycles, the longest chain (``make
measure-layout``, d42a249). The chains are stitched in the layout, each within
its level, so the RTL ties ``scan_out`` low and the final netlists give the
chain order. ``make scan-shift-top`` shifts through all 208 chains of the
placed netlists and passes (build of d42a249).

In test mode with one clock on every domain, the first read of a lane register
returns the answer of the previous access, because the register bridge assumes
``cfg_clk`` at half ``core_clk``. The specification promises only shift in
test mode.

Constraints
===========

Each level has one SDC file for each mode, in ``constraints/top/`` and
``constraints/lane/``. They are written in picoseconds and femtofarads.

=========  =============================================================================
Mode       Setting
=========  =============================================================================
func_hi    every lane on its hi clock; ``test_mode``, ``scan_en`` and ``scan_clk`` at 0,
           every ``laneN_lo_clk`` held at 0
func_lo    every lane on its lo clock; the same, with every ``laneN_hi_clk`` held at 0
shift      ``test_mode`` and ``scan_en`` at 1, ``scan_clk`` only; ``core_clk`` and the PHY
           clocks held at 0
=========  =============================================================================

Lanes share no lane_clk paths, so a mix of rates across lanes is covered by
the two functional modes. Each file times its level on its own. It sets the
driving cell of every input (``BUFx4_ASAP7_75t_R``) and 4 fF on every output,
5% OCV on cells and nets and 10% on the SRAMs, the port budgets of the
interface as input and output delays, and bounds without hold on the
asynchronous inputs (resets and ``laneN_rate_ack``). The port delays count from
the mean clock arrival at the port registers, through the procedure
``at_mean_arrival``, which the files read from the sign-off installation.

At chip level the block's neighbours are real, so the port delays, driving
cells and loads are replaced by the chip's own paths, and the procedure is no
longer needed. What must carry over into the chip's SDC for each mode is the
following:

* the same case analysis on ``test_mode``, ``scan_en`` and the idle clocks,
  applied where the chip drives those pins,
* ``cfg_clk`` as ``core_clk`` divided by two, so that the pair stays one
  synchronous domain,
* the bounds without hold on the asynchronous inputs, from the chip's driver
  of each pin.

A chip that times the block by its Liberty views needs no more, since the
views carry the block's own paths and no port path of the block runs between
a PHY clock and ``core_clk``.

A chip that times the block flat reads both levels' final netlists, links
``mlp_top`` with every ``u_laneN`` linked to the lane's netlist, and reads the
top's SPEF and the lane's SPEF once for each instance (``read_spef -path
u_laneN``). It also keeps the 10% derate on the SRAMs, which have only a
typical view. The top's mode files see each lane as its Liberty view and carry
none of the lane's own crossing bounds, so a flat timing run must add them for
each lane. From that lane's selected PHY clock to ``core_clk`` and back, the
bound is the shorter of the two periods, set with ``set_max_delay
-ignore_clock_latency``, with no hold check. The lane's ``QUIET_WINDOW`` bits
get the tighter bound of the PURUS-MLP specification, section Quiet window.
Clock groups must not stand in for these bounds, since they would leave the
Gray pointers untimed. ``make measure-flat`` times the block this way, and the
scripts behind it serve as an example.

The lane has a fourth file, ``constraints/lane/view.sdc``, from which its
Liberty views are written, one corner at a time. In it ``lane_hi``,
``lane_lo``, ``core_clk`` and ``scan_clk`` are all live on their pins, with
``test_mode`` and ``scan_en`` left free, so every lane pin has arcs for each
clock that can reach it, scan_clk included. The clocks are physically
exclusive behind the muxes. The file has no driving cell, because the view
would otherwise count a port driver into every arc, and its planned 420 ps
lane clock latency is replaced by the built tree. The lane's own mode files
time the lane alone, with 60% of the core period outside on its core-side
ports, and are needed only to repeat the lane's sign-off.

Hand-off views
==============

``make handoff`` collects the views of the finished levels into
``build/handoff/``, building what is missing first:

=====================  ================================================  ========================================
View                   Content                                           Made by
=====================  ================================================  ========================================
GDS                    ``mlp_top`` with the eight lanes' layout inside   ``make finish-top``
LEF                    abstracts of ``mlp_lane`` and ``mlp_top``         ``make finish-lane``, ``make finish-top``
Liberty                each level at the slow, typical and fast corners  ``make finish-lane``, ``make finish-top``
Verilog netlists       each level as synthesized and as finished, the    ``make synth-lane``, ``make synth-top``,
                       final ones with the scan chains stitched          ``make finish-lane``, ``make finish-top``
SPEF                   each level at the slow, typical and fast corners  ``make finish-lane``, ``make finish-top``
SDC                    each level's func_hi, func_lo and shift files,    committed in ``constraints/``
                       and the lane's view file
manifest               each file with the target that made it, the       ``make handoff``
                       commit it comes from, and whether its figures
                       rest on the SRAMs' typical-only view
=====================  ================================================  ========================================

The kit has no layout for its fakeram SRAMs, so their places in the GDS stay
empty. The SRAMs
have a typical timing view only, which every corner's Liberty of the top uses
with a 10% derate. Every figure that an SRAM path decides is therefore an
estimate, and the manifest marks the views that carry one.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make handoff``
     - the hand-off views above, in ``build/handoff/``
   * - ``make test``
     - the testbench on the RTL, every run, the rate-switch pulse test and the
       FIFO pointer-code test
   * - ``make place-lane route-lane finish-lane``
     - the lane from RTL to GDS and its views
   * - ``make place-top cts-top global-route-top route-top finish-top``
     - the top on the finished lane's views, to GDS with the lanes' layout
       inside (``finish-top`` runs the ECO stage, ``eco-top``, first)
   * - ``make signoff``
     - both levels from a clean checkout to GDS, the sign-off command on each
       with ``--record``, then ``make measure``
   * - ``make measure``
     - own measurements beside sign-off: flat timing, clock insertion and
       skew, layout figures, latencies, and the buffers behind the ports that
       reach a lane straight
   * - ``make scan-shift-lane scan-shift-top``
     - a shift through every scan chain of the placed netlists
   * - ``make reset-x reset-x-placed``
     - four-state check that no control output is unknown after reset, on the
       RTL and on the placed netlists

The tools behind each step and their versions are listed in ``tools/``.

Open items
==========

These stand as of the release run, ``make signoff`` on commit d42a249: the
top's whole sign-off run and the own measurements of the same build. The lane
has none. Each row is updated when a later build is recorded, and the pending
list of the sign-off configuration holds the same misses.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure (release run, d42a249)
     - Cause and next step
   * - DFI ports without a top buffer
     - 2,336 ports flagged by sign-off; 2,352 pass ``make measure-ports``
     - The lanes abut the PHY, so these ports join a lane pin straight, and
       sign-off counts a hardened block's pin as logic. The own check stands
       in and finds the lane's buffer alone behind each.
   * - Shift mode, DFI read inputs
     - bounded to one scan_clk period, without hold
     - Shift captures none of them (PURUS-MLP specification, section Port
       budgets, drivers and loads). The SoC's test mode must hold the PHY's
       clocks low while the chains shift, as the constraints assume.
   * - DFI hold at FF, PHY's DFI clock insertion
     - met against 420, 304 and 237 ps assumed at SS, TT and FF; -145.9 ps
       at FF against 420 ps (``make measure-dfi``)
     - The requirements give only 420 ps. DFI hold at FF is met only under the
       assumption that the PHY's tree follows the corners as the lane's own
       does. The typical and fast figures are a question for the PHY's owner
       (section DFI clock).
   * - Size and buffers of the top
     - 44,540 own cells at synthesis against 16,000 planned; 62,885 buffers
       in the layout; 283,244 placed cells in the whole design against
       208,000
     - Inverters after the kit's single-output flops and enable
       multiplexers; the buffers are mostly slew repair on the global routes
       (19,561 inserted there), hold repair (15,444) and port buffers
       (4,052).
