=============================
PURUS-MLP 1.0 release notes
=============================

PURUS-MLP 1.0 is the first release of the LPDDR6 metadata and link-protection
data path of the SoC's memory controller, in ASAP7. It holds eight hardened
lanes (``mlp_lane``), one for each 12-bit sub-channel, inside one top block
(``mlp_top``) with 24 SRAMs, the port registers and an AXI4-Lite register
block. One layout serves three timing modes: func_hi with 1.2 GHz lane clocks,
func_lo with 889 MHz lane clocks, and scan shift.

The figures in these notes come from the build of commit 0efa552 for the
lane and of commit ed278d6 for the top. The RTL has not changed since commit
166607f, where RTL freeze was declared.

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
* Liberty views of each level at the slow, typical and fast corners,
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
0efa552 gave SIGNOFF PASS on every check, in all three modes at every corner.

**mlp_top is not signed off.** Its layout on the build of commit ed278d6 is
routed to GDS with 0 router violations. Its whole sign-off run ended SIGNOFF
FAIL with 21 checks passed, among them drc (0 violations), lvs, equiv, bench,
coverage, mutants, gatesim and routing. Function timing passes at every corner
in func_hi and func_lo, DFI ports included. The run failed or left open:

* slack, on shift hold and scan output hold only,
* electrical, on slew and on the DFI ports' missing top buffers,
* ir, on the drop at the meta SRAMs,
* clocks, sdc, constrained and exceptions, which were not judged because the
  constraint audit that they share ran past its time-out,
* levels, because the lane's passing run lay in another folder than the one
  the top's run reads.

Each of these stands in the sign-off configuration's pending list with its
figure, and below under Open items.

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
     - lane sign-off, 0efa552
   * - lane DRC, LVS, IR drop
     - 0, pass, 0.8%
     - 0, pass, 0.45%
     - lane sign-off, 0efa552
   * - top setup, func_hi and func_lo, every corner
     - 0 ps
     - +22.3 ps
     - top sign-off, ed278d6
   * - top hold, func_hi and func_lo, every corner
     - 0 ps
     - met; flat +10.1 ps at FF
     - top sign-off and ``make measure-flat``, ed278d6
   * - top hold, shift
     - 0 ps
     - -68.1 ps at FF (open)
     - top sign-off, ed278d6
   * - top DRC, LVS
     - 0, pass
     - 0, pass
     - top sign-off, ed278d6
   * - top IR drop
     - 1.2%
     - 2.81% (open, estimate)
     - top sign-off, ed278d6
   * - lane_clk insertion and skew, SS
     - 420 ps, at most 80 ps
     - 429.9 ps (func_hi), 428.0 ps (func_lo), 7.2 ps
     - ``make measure-clocks``, ed278d6
   * - core_clk insertion and skew, SS
     - 590 ps, at most 100 ps
     - 600.5 ps, 68.3 ps
     - ``make measure-clocks``, ed278d6
   * - write rate and line rate
     - 100%
     - 100%, 100%
     - bench, 25c078c
   * - write latency, read latency
     - at most 5 lane cycles
     - 2 and 3, 4
     - ``make measure-latency``, ed278d6
   * - shortest lane_clk pulse in a rate switch
     - 417 ps
     - 417 ps each way
     - ``make measure-latency``, ed278d6
   * - flops a scan chain
     - at most 300
     - lane 274 to 285, top 208 to 265
     - ``make measure-layout``, ed278d6
   * - cells, synthesized
     - 48,000 lane, 32,000 top
     - 18,328 lane, 45,600 top
     - synthesis, d5f7727

The top's timing in sign-off reads the lanes by their Liberty views, and
``make measure-flat`` times both netlists flat with both levels' SPEF.

Open items
==========

Every item below stands as of the top's whole sign-off run on the build of
commit ed278d6 and the own measurements of the same build.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Figure
     - Cause
   * - Shift hold at the top
     - -53.1 ps at SS (39 endpoints), -43.5 ps at TT (218) and -68.1 ps at
       FF (764); scan output hold -46.7 ps at FF (41 outputs) and -11.5 ps at
       TT (2); flat -93.0 ps at FF
     - The top repairs no shift hold. That repair sees no other mode, and it
       put chains of hold buffers on func_hi's paths (the register bridge at
       -940 ps in one layout, and -401 ps after the ECO's shift repair). The
       worst paths are ``scan_in`` to the first flop of a top chain, the
       register bridge's ``cfg_clk`` to ``core_clk`` paths, where ``cfg_clk``'s
       registers see ``scan_clk`` 35 to 40 ps before ``core_clk``'s, and the
       DFI inputs, whose stubs to the lanes take no buffer. A repair that
       keeps func_hi's setup in view, with several modes timed together, is
       the next step.
   * - Constraint checks of the top not judged
     - clocks, sdc, constrained and exceptions
     - The constraint audit that they share traces each of the 6,785 ports in
       turn, and had not ended after its 60-minute time-out. A three times
       longer time-out is set for the next whole run. ``make measure-clocks``
       gave the clock figures in its place.
   * - Slew at the top
     - 44 pins over 320 ps at SS (30 at TT, 27 at FF), worst 409 ps
     - Long routed wires between repair buffers. The ECO's rounds that mended
       them each lost setup (-320.8 ps) and were undone.
   * - IR drop at the top
     - 2.81% on VDD and 2.55% on VSS against 1.2%
     - The drop is at the meta SRAMs by the north edge. Each draws about
       2.3 mA through one M6 strap and 5.4 um of an M7 strap to the nearest M8
       strap. M5 straps every 1.08 um over them took the drop only from 2.96%,
       so the upper grid needs straps over these SRAMs.
   * - DFI ports without a top buffer
     - 2,336 ports flagged by sign-off
     - The lanes abut the PHY, so the DFI and rate ports join a lane pin
       straight. Sign-off reads the lane by its abstract and counts that pin as
       logic. The own check ``make measure-ports`` stands in and finds the
       lane's own buffer alone behind each of the 2,352 ports that reach a
       lane, with 0 failures.
   * - The PHY's DFI clock insertion
     - 420 ps at SS, 304 ps at TT and 237 ps at FF, assumed
     - The requirements give only 420 ps. The top's constraints scale it as
       the lane's own DFI tree scales (433.8, 314.2 and 245.3 ps). The PHY's
       figures at the typical and fast corners are a question for the PHY's
       owner.
   * - SRAM clock lead (DR-7)
     - 29.3 ps after routing against the planned 60 to 80 ps
     - The branch was set at 70 ps on placement estimates. SRAM hold passes in
       sign-off all the same.
   * - ``cfg_clk`` balance
     - ``cfg_clk``'s interface registers 40.1 ps ahead of ``core_clk``'s at
       SS, 35.0 ps at FF
     - The related-clock timing covers it in the function modes.
   * - Flat timing of one line port
     - ``line0_data[0]`` -22.2 ps at SS, met in sign-off
     - Flat, the SDC's mean clock arrival for port budgets counts the lanes'
       registers too (600.5 ps against the top's own 621.6 ps).
   * - Size of the top
     - 45,600 own cells at synthesis against the planned 16,000 and the
       ``cells`` setting of 32,000; 112,810 cells with 67,360 buffers after
       layout
     - Mostly inverters after the kit's single-output flops and enable
       multiplexers. Most buffers are hold buffers on input-port paths (every
       core-side input bit needs about 60 ps at FF, since its budget counts
       from the mean clock arrival with no margin) and on SRAM write paths.
   * - Lane run for the top's level check
     - levels failed
     - The lane's passing run (the same GDS and RTL) lay in another folder
       than the one the top's run reads. With it in place, levels passes on the
       same build, and ``make signoff`` writes it there.
   * - Flow structure
     - none
     - The flow runs its own stage scripts in the layout tool, in
       OpenROAD-flow-scripts' stage order and with its variable names, rather
       than through the OpenROAD-flow-scripts Makefile with hooks. Make reruns
       a stage when an input's date changes, not its content.
   * - Surviving mutants
     - both bars pass (lane 26 of 30 and 19 of 20, top 30 of 30 and 17 of 20)
     - The register bridge's take term, the reset value of a link
       synchronizer that is overwritten before the link rises, the rate mux's
       parked-state term at a lane reset within two lo cycles of a flip, the
       write path's idle term, and bits of the 32-bit event counters that need
       over 65,536 events.
   * - Register reads in test mode
     - first read of a lane register returns the previous answer
     - With one clock on every domain, the register bridge still assumes
       ``cfg_clk`` at half ``core_clk``. The specification promises only shift
       in test mode, and the testbench reads twice there.
   * - FIFO pointer test
     - none
     - The test's check of the twelve-code count has not yet been seen to
       fail on a bad input.
   * - CI
     - 23 minutes at ed278d6 and 17 minutes at 1a33def, against the 20
       aimed at
     - CI does not run the top's whole sign-off, which is run and recorded
       apart.
