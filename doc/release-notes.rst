=============================
PURUS-MLP 1.0 release notes
=============================

PURUS-MLP 1.0 is the first release of the LPDDR6 metadata and link-protection
data path of the SoC's memory controller, in ASAP7. It holds eight hardened
lanes (``mlp_lane``), one for each 12-bit sub-channel, inside one top block
(``mlp_top``) with 24 SRAMs, the port registers and an AXI4-Lite register
block. One layout serves three timing modes: func_hi with 1.2 GHz lane clocks,
func_lo with 889 MHz lane clocks, and scan shift.

These notes are the draft for release 1.0, which is tagged once a ``make
signoff`` run from a clean checkout of its commit is recorded; that run has
not been made yet. The figures come from the build of commit 62662ab, whose
lane is byte for byte the lane of commit 0efa552. The RTL has not changed
since commit 166607f, where RTL freeze was declared.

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

**mlp_lane is signed off.** Its whole sign-off run on the build of commit
62662ab gave SIGNOFF PASS on every check, in all three modes at every corner.

**mlp_top is not signed off.** Its third layout, on the build of commit
62662ab, is routed to GDS. Its whole sign-off run is recorded in the run
record of the third top layout, and every check that it failed stands in the
sign-off configuration's pending list with its figure and cause, as below.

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
     - +20 ps (func_hi, SS), +8 ps (FF)
     - lane sign-off, 62662ab
   * - lane DRC, LVS, IR drop
     - 0, pass, 0.8%
     - 0, pass, 0.45%
     - lane sign-off, 62662ab
   * - top setup, func_hi and func_lo
     - 0 ps
     - -143.9 ps at SS (open)
     - top sign-off, 62662ab
   * - top hold, func_hi and func_lo, every corner
     - 0 ps
     - met
     - top sign-off, 62662ab
   * - top hold, shift
     - 0 ps
     - -33.5 ps at FF (open)
     - top sign-off, 62662ab
   * - top slew
     - 320 ps
     - 37 pins over at SS, worst 618 ps (open)
     - top sign-off, 62662ab
   * - top IR drop
     - 1.2%
     - 1.58% VDD, 1.21% VSS (open, estimate)
     - top sign-off, 62662ab
   * - lane_clk insertion and skew, SS
     - 420 ps, at most 80 ps
     - 429.9 ps (func_hi), 428.0 ps (func_lo), 7.2 ps
     - ``make measure-clocks``, 62662ab
   * - core_clk insertion and skew, SS
     - 590 ps, at most 100 ps
     - 619.4 ps, 64.7 ps
     - ``make measure-clocks``, 62662ab
   * - write rate and line rate
     - 100%
     - 100%, 100%
     - top sign-off, 62662ab
   * - write latency, read latency
     - at most 5 lane cycles
     - 2 and 3, 4
     - ``make measure-latency``, 62662ab
   * - shortest lane_clk pulse in a rate switch
     - 417 ps
     - 417 ps each way
     - ``make measure-latency``, 62662ab
   * - flops a scan chain
     - at most 300
     - lane 274 to 285, top 208 to 265
     - ``make measure-layout``, 62662ab
   * - cells, synthesized
     - 48,000 lane, 32,000 top
     - 18,328 lane, 45,600 top
     - sign-off size, 62662ab

The top's timing in sign-off reads the lanes by their Liberty views, and
``make measure-flat`` times both netlists flat with both levels' SPEF.

Open items
==========

Every item below stands as of the top's whole sign-off run on the build of
commit 62662ab and the own measurements of the same build. The integration
notes give the same list with the next step for each.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Figure
     - Cause
   * - Function setup at the top
     - -143.9 ps at SS, 70 endpoints
     - Lane 0 saw core_clk 50 ps late after routing, from a leaf of the
       lanes' core_clk branch that it shares with lane 1.
   * - Shift hold at the top
     - -14.3 ps at SS, -26.5 ps at TT, -33.5 ps at FF
     - On the lanes' DFI inputs, where no cell fits between the port and the
       lane and the two clock paths of each check part at the scan_clk port.
   * - Slew at the top
     - 37 pins over 320 ps at SS
     - Long routed wires between repair buffers.
   * - IR drop at the top
     - 1.58% on VDD, 1.21% on VSS, against 1.2%
     - VDD at a meta SRAM by the north edge, VSS over lane 3.
   * - DFI ports without a top buffer
     - 2,336 ports flagged by sign-off
     - The lanes abut the PHY. Sign-off counts the lane's pin as logic; the
       own check ``make measure-ports`` finds the lane's buffer alone behind
       each of the 2,352 ports that reach a lane.
   * - The PHY's DFI clock insertion
     - 420 ps at SS, 304 ps at TT and 237 ps at FF, assumed
     - The requirements give only 420 ps; the other corners are a question
       for the PHY's owner.
   * - SRAM clock lead (DR-7)
     - 4.4 ps behind the registers, against 60 to 80 ps ahead
     - Lost in routing; SRAM hold passes in sign-off all the same.
   * - Size
     - 285,039 placed cells in the whole design against 208,000
     - Mostly buffers at the top (66,424), from slew, setup and hold repair.
   * - Flow structure
     - none
     - The flow runs its own stage scripts in the layout tool, in
       OpenROAD-flow-scripts' stage order and with its variable names, rather
       than through the OpenROAD-flow-scripts Makefile with hooks.
   * - Surviving mutants
     - both bars pass
     - A lane counter's byte-1 adder input survives for a reason not yet
       found, and two counter mutants need over 4 million events.
   * - Register reads in test mode
     - first read of a lane register returns the previous answer
     - With one clock on every domain, the register bridge still assumes
       ``cfg_clk`` at half ``core_clk``. The specification promises only shift
       in test mode, and the testbench reads twice there.
