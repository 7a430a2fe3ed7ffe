=============================
PURUS-MLP integration notes
=============================

PURUS-MLP is delivered as one hardened block, ``mlp_top``, with the eight lanes
already placed inside it. It sits between the memory controller's core logic
and the four LPDDR6 PHYs, with its south edge against the PHY slices. The ports
and registers are specified in the PURUS-MLP interface, and the design in the
PURUS-MLP specification.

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

Physical view
=============

The first outline is 690 by 198 um, and the run records give the outline of
each build. DFI, the PHY clocks, resets and rate pins are on the south edge,
in each lane's span. Write, tag and line ports are on the north edge above
their lane or channel, with ``core_clk`` and ``core_rst_n`` at its centre.
AXI4-Lite, ``irq``, ``cfg_clk``, ``cfg_rst_n`` and the test ports are on the
west edge. Signals inside the block use M1 to M7. The supply pins are the M8
and M9 straps, and the SoC must not route signals over the block.

Clocks
======

=================  ===================  ======================================================================
Pin                Frequency            Requirement
=================  ===================  ======================================================================
``laneN_hi_clk``   1,200 MHz            from PHY slice N, running whenever lane N is in use
``laneN_lo_clk``   889 MHz              from PHY slice N, running whenever lane N is in use
``core_clk``       1,000 MHz            the memory controller's core clock
``cfg_clk``        500 MHz              divided from ``core_clk``, rising edges aligned at the pins
``scan_clk``       100 MHz              shift only, may be stopped in functional use
=================  ===================  ======================================================================

Both lane clocks of a slice must run during a rate switch and during a lane
reset. The lane stops the old clock at its own gate before it starts the new
one, and the lane reset parks the lo side of the mux in the lo clock, so a
stopped source would hold the switch or the reset forever. The lane clocks are asynchronous
to each other and to ``core_clk``.

The insertion inside the block is 590 ps for ``core_clk``, and ``cfg_clk`` is
balanced to it at their interface registers. The SoC's tree must therefore
deliver the two pins edge-aligned. The lane clock insertion is 420 ps, which
matches the delay from the PHY's clock pin to its DFI flops.

Resets
======

``core_rst_n``, ``cfg_rst_n`` and each ``laneN_rst_n`` are active low and may
be asserted and released at any time, since each is synchronized inside its
domain. Every register in the block has a synchronous reset, so the clocks
below must run while a reset is low, and the reset must stay low for at least
the time given. Each reset takes effect at the third edge of its domain's
clock after the pin falls.

===============  ==================================  ==================================
Pin              Clocks that must run                Low for at least
===============  ==================================  ==================================
``core_rst_n``   ``core_clk``                        4 ``core_clk`` cycles (4 ns)
``cfg_rst_n``    ``cfg_clk``                         4 ``cfg_clk`` cycles (8 ns)
``laneN_rst_n``  ``laneN_hi_clk``, ``laneN_lo_clk``  16 ``laneN_lo_clk`` cycles (18 ns)
===============  ==================================  ==================================

The lane reset is the longest because the lane must clear its rate select in
its own lane clock and park the lo side of its clock mux before the hi clock
may start, and at the lo rate that takes the lo clock that is being stopped.

``laneN_rst_n`` must be the reset of PHY slice N's DFI side, because both
return to the hi rate with it. After a lane reset the lane's link stays down
for at least six core cycles, and until ``laneN_rate_ack`` is back at 0. Each
reset can be applied alone, and the PURUS-MLP specification says what each
does.

Memory controller rules
=======================

The controller must keep three rules that the block cannot enforce:

* A read may be issued to the DRAM only after its tag has been accepted on
  ``tagN_valid``, since read data that finds no outstanding tag is dropped.
* One tag stands for one line, which is two consecutive bursts on the lane's
  sub-channel.
* The PHY's write latency is programmed for the lane's fixed DFI pipeline,
  which the PURUS-MLP specification gives in section Lane pipeline.

Rate handshake with the PHY
===========================

Software requests a rate change by writing ``RATE_SWITCH``. The block closes
the lane's write and tag ports and drains the lane. Once the lane's quiet
window has also passed since its last reset, the lane changes its clock and
drives ``laneN_rate_lo`` (1 for the lo rate) from a lane clock register. PHY
slice N must then move its DFI side to that rate and drive ``laneN_rate_ack``
to the same level. The block takes ``laneN_rate_ack`` as an asynchronous level
and synchronizes it in ``core_clk``. It must change only in answer to
``laneN_rate_lo``, or return to 0 with the lane reset.

The lane's ports stay closed until the two match, so a slow PHY only lengthens
the switch. The same holds after any reset, since the lane's link does not
come up while ``laneN_rate_ack`` and ``laneN_rate_lo`` differ. A switch
requested while the lane's link is down is ignored, and a lane reset ends a
switch in progress with the lane and the PHY on the hi rate. Software sees the
state in ``RATE_STATUS``.

Test mode
=========

``test_mode`` is held at 1 for the whole scan test and at 0 in functional use.
With it high, ``scan_clk`` replaces every clock root in the block, including
the lane clock muxes. ``scan_en`` at 1 shifts, and the only timed test mode is
shift at 100 MHz. There are 208 chains of at most 300 flops, so a full load
takes at most 300 shift cycles. Lane N's chains are bits 20N to 20N+19 of
``scan_in`` and ``scan_out``, and the top's own are bits 160 to 207. The chains
are stitched in the layout, so the RTL ties ``scan_out`` low and the routed
netlist gives the chain order.

Hand-off views
==============

=====================  ===========================================================
View                   Content
=====================  ===========================================================
GDS                    the merged layout of the top with its eight lanes
LEF                    the block's abstract, pins and obstructions
Liberty                the block's timing view at each corner (SS, TT, FF)
netlist                the routed Verilog netlist, with the scan chains stitched
SPEF                   the extracted parasitics at each corner
SDC                    one file per mode: ``func_hi``, ``func_lo`` and ``shift``
=====================  ===========================================================

The SRAMs have a typical timing view only, timed with a 10% derate, so every
figure that depends on an SRAM path is an estimate.

Make targets
============

=============================================  ===========================================================
Target                                         What it does
=============================================  ===========================================================
``make test``                                  the testbench on the RTL, every run, the rate-switch pulse
                                               test and the FIFO pointer-code test
``make model``                                 the two protocol models (not part of CI)
``make synth-lane``, ``make synth-top``        synthesis of each level
``make place-lane``, ``make place-top``        floorplan, power grid, scan, global placement, timing of
                                               every mode and the floorplan check of each level
``make cts-lane``, ``make cts-top``            clock trees, delay chains and branches, repair in func_hi,
                                               hold repair in the other modes
``make global-route-lane``, ``...-top``        global route and repair on its wires
``make route-lane``, ``make route-top``        detailed route, setup repair on extracted wires
``make eco-top``                               the top's ECO stage: repair on extracted wires in rounds,
                                               in the modes of ``ECO_MODES`` (func_hi)
``make finish-lane``, ``make finish-top``      fill, final database, netlist and SPEF, GDS, and the lane's
                                               LEF and timing view of each corner (``abstract-lane``
                                               builds the lane to its views)
``make equiv-lane``                            equivalence of the placed lane with its RTL
``make scan-shift-lane``, ``scan-shift-top``   a shift through every scan chain of the placed netlists
``make reset-x``                               four-state check that no control output is unknown after
                                               reset (``reset-x-placed`` on the placed netlists)
``make measure``                               own measurements beside sign-off: flat timing, clock
                                               insertion and skew, layout figures, latencies, and the
                                               buffers behind the ports that reach a lane straight
                                               (``measure-ports``)
``make signoff``                               every level from a clean checkout to GDS, the sign-off
                                               command on each with ``--record``, then ``make measure``
=============================================  ===========================================================

The tools behind each step and their versions are listed in tools/.
