=============================
PURUS-MLP 1.0 release notes
=============================

PURUS-MLP 1.0 is the first release of the LPDDR6 metadata and link-protection
data path of the SoC's memory controller, in ASAP7. It holds eight hardened
lanes (``mlp_lane``), one for each 12-bit sub-channel, inside one top block
(``mlp_top``) with 24 SRAMs, the port registers and an AXI4-Lite register
block. One layout serves three timing modes: func_hi with 1.2 GHz lane clocks,
func_lo with 889 MHz lane clocks, and scan shift.

Release 1.0 is tagged ``v1.0``. Its release run is ``make signoff`` from a
clean checkout of commit 5f4023a on a kept build folder, recorded in the run
record of the fourth top layout; the commits after it up to the tag change
documents and run records only. The RTL has not changed since commit 166607f,
where RTL freeze was declared.

Since release 1.0, later release runs closed shift hold and slew at the top
(commit cec5024, run record of the seventh top layout) and laid both levels
out again with three RTL repairs and a constraint repair (commit 083d187, run
record of the eighth top layout), and laid the top out again with output hold
read as sign-off reads it (commit d42a249, run record of the ninth top
layout); their figures and open items are in the README and the integration
notes. The figures below are release 1.0's.

Contents
========

The release is the repository at its release commit, with the RTL and its
testbench, the constraints of each mode, the flow scripts, the sign-off
configuration, the run records and the documents: the PURUS-MLP specification,
the PURUS-MLP interface, the integration notes and the design review.

``make handoff`` builds the hand-off views and collects
them into ``build/handoff/``:

* the GDS of ``mlp_top`` with the eight lanes' layout inside,
* LEF abstracts of ``mlp_lane`` and ``mlp_top``,
* Liberty views of each level at the slow, typical and fast corners (the
  repository also keeps these views, compressed, under ``views/``),
* the synthesized and the final Verilog netlists of each level, the final ones
  with the scan chains stitched,
* SPEF of each level at the slow, typical and fast corners,
* the SDC files of each level for func_hi, func_lo and shift, and the lane's
  view constraints,
* a manifest that names each file, the target that made it and the commit it
  comes from, and marks the views whose figures rest on the SRAMs'
  typical-only view.

The kit has no layout for its fakeram SRAMs, so their places in the GDS are
empty. The SRAMs also have a typical timing view only, timed with a 10% derate
at every corner, so every figure that an SRAM path decides is an estimate, and
so is the top's IR drop, which rests on estimated SRAM power.

The integration notes give the outline, pins, supplies, clocks, resets, rate
switch, scan and the use of the constraints at chip level.

Sign-off status
===============

**mlp_lane is signed off.** Its whole sign-off run in the release run gave
SIGNOFF PASS on every check, in all three modes at every corner.

**mlp_top is not signed off.** Its fourth layout is routed to GDS. Its whole
sign-off run in the release run ended SIGNOFF OPEN with 26 checks passed, and
every check that it failed stands in the sign-off configuration's pending list
with its figure and cause, as below. The release hands over this layout as the best routed
database, not as a signed-off one.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 20 28 22

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - lane setup and hold, every mode and corner
     - 0 ps
     - +20.3 ps (func_hi, SS), +7.9 ps (FF)
     - lane sign-off, 5f4023a
   * - lane DRC, LVS, IR drop
     - 0, pass, 0.8%
     - 0, pass, 0.45%
     - lane sign-off, 5f4023a
   * - top DRC, LVS
     - 0, pass
     - 0, pass
     - top sign-off, 5f4023a
   * - top setup, func_hi and func_lo
     - 0 ps
     - +5.1 ps at SS
     - top sign-off, 5f4023a
   * - top hold, func_hi and func_lo, every corner
     - 0 ps
     - +4.6 ps at FF
     - top sign-off, 5f4023a
   * - top hold, shift
     - 0 ps
     - met at SS, -0.7 ps at TT, -10.0 ps at FF (open)
     - top sign-off, 5f4023a
   * - top slew
     - 320 ps
     - 26 pins over at SS, worst 461 ps (open)
     - top sign-off, 5f4023a
   * - top IR drop
     - 1.2%
     - 1.58% VDD, 1.21% VSS (estimate)
     - top sign-off, 5f4023a
   * - lane_clk insertion and skew, SS
     - 420 ps, at most 80 ps
     - 430.0 ps (func_hi), 428.0 ps (func_lo), 7.2 ps
     - ``make measure-clocks``, 5f4023a
   * - core_clk insertion and skew, SS
     - 590 ps, at most 100 ps
     - 634.4 ps (missed), 55.0 ps
     - ``make measure-clocks``, 5f4023a
   * - SRAM clock lead on the registers, SS
     - 60 to 80 ps
     - 78.4 ps
     - ``make measure-clocks``, 5f4023a
   * - write rate, line rate, in-phase line rate at lane_hi and lane_lo
     - 100%
     - 100%, 100%, 100%, 100%
     - top sign-off, 5f4023a
   * - write latency, read latency
     - at most 5 lane cycles
     - 2 and 3, 4
     - ``make measure-latency``, 5f4023a
   * - shortest lane_clk pulse in a rate switch
     - 417 ps
     - 417 ps each way
     - ``make measure-latency``, 5f4023a
   * - flops a scan chain
     - at most 300
     - lane 274 to 285, top 208 to 265
     - ``make measure-layout``, 5f4023a
   * - cells, synthesized
     - 48,000 lane, 32,000 top
     - 18,328 lane, 45,600 top
     - sign-off size, 5f4023a

The top's timing in sign-off reads the lanes by their Liberty views, and
``make measure-flat`` times both netlists flat with both levels' SPEF.

Open items
==========

Every item below stands as of the release run. The integration notes give
the same list with the next step for each.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Figure
     - Cause
   * - Shift hold at the top
     - -10.0 ps at FF (290 endpoints), -0.7 ps at TT, met at SS
     - On the lanes' DFI inputs. No cell fits between a DFI port and its lane,
       and the DFI inputs want the lanes' scan_clk late while the DFI outputs
       want it early.
   * - Function hold in flat timing
     - -12.3 ps at FF (``make measure-flat``)
     - AXI4-Lite write data into the register block, timed flat with both
       levels' netlists and SPEF; sign-off, which reads the lanes by their
       views, meets function hold at every corner.
   * - Slew at the top
     - 26 pins over 320 ps at SS, worst 461 ps
     - Long routed wires between repair buffers.
   * - IR drop at the top
     - 1.58% on VDD, 1.21% on VSS, against 1.2% (estimate)
     - VDD at a meta SRAM by the north edge, VSS over lane 3, where only the top's M7 straps every 10.8 um join the lane's pins. The grid is the third layout's.
   * - DFI ports without a top buffer
     - 2,337 ports flagged by sign-off
     - The lanes abut the PHY. Sign-off counts the lane's pin as logic; the
       own check ``make measure-ports`` finds the lane's buffer alone behind
       each port that reaches a lane. One more port, ``line2_ready``, meets a
       gate with no buffer in this layout, a real miss: the setup repair on
       the global routes hung that gate straight on the port's net, beside the
       port's buffer.
   * - Net names in the balanced clock branches
     - 45 nets
     - The branch code names each buffer's output net after the buffer, which
       Verilog does not allow. The finish stage renames them, so the hand-off
       netlist is clean; the branch code comes next.
   * - The PHY's DFI clock insertion
     - 420 ps at SS, 304 ps at TT and 237 ps at FF, assumed
     - The requirements give only 420 ps; the other corners are a question
       for the PHY's owner.
   * - Size
     - 278,195 placed cells in the whole design against 208,000
     - Mostly buffers at the top (59,576), from slew, setup and hold repair.
   * - Flow structure
     - none
     - The flow runs its own stage scripts in the layout tool, in
       OpenROAD-flow-scripts' stage order and with its variable names, rather
       than through the OpenROAD-flow-scripts Makefile with hooks.
   * - Surviving mutants
     - both bars pass
     - The saturation flag of a lane's 32-bit counter acts only after 2^32 - 1
       events, and bit 22 of a counter first shows after 4,259,840 events, out
       of a short run's reach.
   * - Register reads in test mode
     - first read of a lane register returns the previous answer
     - With one clock on every domain, the register bridge still assumes
       ``cfg_clk`` at half ``core_clk``. The specification promises only shift
       in test mode, and the testbench reads twice there.
