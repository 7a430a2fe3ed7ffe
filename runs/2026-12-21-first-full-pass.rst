First full pass: clock trees, routing, GDS and sign-off of both levels
=====================================================================

Both levels went from placement through their clock trees, global and
detailed routing, fill, SPEF and GDS (``make route-lane finish-lane``, then
``make route-top finish-top``), and the sign-off command ran whole on each
(``signoff run ... --record``). The lane's views for the top (LEF, and
Liberty at SS, TT and FF, each written in a session of its own from the view
constraints) now come from the finished lane. Setup is at SS and hold at FF;
insertion and skew are our own measurement, the mean of early and late
arrival over every register clock pin.

Lane
----

==================  ===============  =====  ========  ================  ================  ================  ===
Stage               lane_clk (ps)    skew   core_clk  func_hi s / h     func_lo s / h     shift s / h       DRC
==================  ===============  =====  ========  ================  ================  ================  ===
detailed route      428.9 / 426.9    7.2    156.4     +19.4 / +10.4     +101.5 / +10.4    +769.4 / +10.8    0
==================  ===============  =====  ========  ================  ================  ================  ===

Sign-off passes on the lane (``signoff run signoff/mlp_lane.toml --record``,
54 minutes on four threads, layout of commit 0efa552)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mlp_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Its worst setup is +20 ps (func_hi, SS) and its worst hold +8 ps (FF); IR drop
0.45%, 0 DRC violations, 57.8% utilization, mutants 26 of 30 and 19 of 20,
coverage 97.8% of lines and 98.5% of branches. Flat timing of the top (own
script, below) finds hold inside each lane 12.3 ps at FF, the same as the lane
alone.

The lane needed four layout rounds before sign-off passed:

* The rate mux's control flops (lane_hi and lane_lo) first joined the lane_clk
  chains, where their links were timed against the 420 ps tree in func_lo and
  the hold buffers broke the func_hi crossing bound. They now lead core_clk
  chains, and one bound from both mux clocks into core_clk covers the links in
  each functional mode (the exceptions check had found one-way bounds that
  matched no path in one layout or the other).
* lane_lo_clk met the rate mux's gate with no buffer (electrical,
  port_buffers). Both PHY clock pins now get a strong buffer.
* Sign-off read one DFI input 0.7 ps short (``dfi_rddata[26]`` to
  ``r1_data[26]``) where the flow had +0.5 ps. The lane now repairs setup to
  a 15 ps margin.
* The register bus's upper write bits are unread (only QUIET_WINDOW, 16 bits,
  is writable); they are listed under ``[[allow]]`` with that reason.

Top
---

==================  ================  ================  ================  ========  ===
Stage               func_hi s / h     func_lo s / h     shift s / h       overflow  DRC
==================  ================  ================  ================  ========  ===
clock tree          +33.5 / +10.1     --                --                --        --
global route        -177.4 / +10.7    --                --                3,333     --
detailed route      -73.5 / +10.6     -73.5 / +10.6     +239.9 / -225.1   --        0
==================  ================  ================  ================  ========  ===

The flow's figures time the lanes through their views; the clock tree row is
after repair in func_hi, the global route row after hold repair in func_lo.
Overflow counts tracks over capacity after global route's repair. The top's
layout holds 125,631 cells besides fill: 80,148 buffers, 18,522 logic cells,
14,343 inverters, 12,617 registers and the 32 blocks (``make measure-layout``).
Utilization is 25.4% of the core outside the blocks.

The top's clocks took most of the work:

* The tree builder copied the cfg_clk test mux, and the copies fed part of the
  tree past its delay chain; it also delayed core_clk towards the virtual lane
  clocks' latency. Both are now turned off, and each tree gets its own delay
  chain behind its test mux (core_clk 584 ps, cfg_clk 594 ps after the tree).
* The lanes' core_clk pins sat on the core_clk port net ahead of the top's
  chain, about 170 ps before the top's registers. Clock branches now serve the
  SRAMs (70 ps ahead, DR-7), the lanes' core_clk pins (ahead by the lane's own
  155 ps) and, in a shift session, the lanes' scan_clk pins (ahead by the
  lane's 202 ps) and the cfg_clk test mux's scan input.
* scan_clk reached core_clk's test mux, which the tree builder places by the
  core_clk pin, over a bare 350 um wire, 325 ps at FF. The chains' balance at
  SS then broke at FF, and shift hold repair put about 8,000 buffers on func_hi
  paths (the register bridge -305 ps, DFI outputs -200 ps). That wire now gets
  repeaters every 60 um, and shift hold is not repaired at the top for now.
* Timing-driven placement had buffered the DFI stubs between the lanes' pins
  and the ports (-38 ps on DFI outputs). Those nets are held from placement
  on, and DFI now has +34 ps out and +86 ps in at global route.
* Hold repair first used the kit's HB delay cells, which then also went into
  slew and setup repair at up to 145 ps a cell; hold repair now uses plain
  buffers.
* Every core-side input bit of the top needs about 60 ps of hold buffering at
  FF, since its budget counts from the mean arrival with no margin: about
  12,000 hold buffers at the clock tree stage.

The top's whole sign-off run (``signoff run signoff/mlp_top.toml --record``,
six threads, layout of commit 0efa552) printed, among its items::

    FAIL  structure    4 of 6 items passed
            fail constant_output: axil_bresp[0], axil_rresp[0]
            fail unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0] ...
    FAIL  crossings    4 of 7 items passed
            fail unlisted/func_hi: 160 crossings with no [[crossing]] entry:
            scan_in[119] (asynchronous) to u_lane5.scan_in[19] ...
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        33 of 33 items passed
    FAIL  slack        41 of 54 items passed
            fail setup/func_hi/SS: -0.058477 ns, line1_ready to
            u_chan1.u_line_buffer.line[12]; 63 of 33458 endpoints miss
            fail output_hold/func_hi/FF: -0.14103 ns, u_lane1/dfi_wrdata[68]
            to dfi1_wrdata[68]; 1168 of 3388 endpoints miss
            fail hold/shift/SS: -0.26663 ns, u_lane0/rd_data[120] to
            u_chan0.u_bank0.hold_data[120]; 3459 of 33432 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.9557 % (at most 1.2), at u_chan0.u_bank0.u_meta.u_ram
    PASS  gatesim      24 of 24 items passed
    (drc, clocks, electrical, mutants, constrained, exceptions and sdc had
    not ended after 75 minutes, when this record was written)

The structure and crossings misses were entries missing from the top's
configuration: the register interface ignores address bits [1:0] and the
write strobes and answers only OKAY or SLVERR, and the scan_in ports pass
straight to the lanes' scan inputs. Both are listed now, with their reasons,
and are not judged again in this run. The other misses stand in
``signoff/pending`` with their figures.

Own measurements (``make measure``) on the same layouts:

* Flat timing, the top's netlist with every lane's netlist and SPEF: setup
  -47.7 ps at SS in func_hi and func_lo; hold -140.3 ps (func_hi) and
  -141.5 ps (func_lo) at FF, all on DFI outputs; shift hold -175.5 ps at FF;
  hold inside each lane +12.3 ps, equal to the lane alone.
* Clock insertion at SS: lane_clk 430.0 ps (func_hi) and 428.0 ps (func_lo)
  with 7.2 ps of skew in every lane; core_clk 579.9 ps over every register of
  the top and the lanes, the lanes' registers at 562.5 to 583.6 ps and the
  top's up to 613.8 ps; the SRAM pins 85.4 ps ahead of that mean; cfg_clk
  2.0 ps behind core_clk at their interface registers; in shift, the top's
  registers at 1,159 ps and the lanes' at 825 to 838 ps. The script counts the
  SRAM pins among the registers for the skew (127.3 ps), which it should not.
* Layout: utilization 57.4% (lane) and 25.4% (top, outside the blocks),
  channels 10.152 um, SLVT 0%, chains of 274 to 285 and 208 to 265 flops.
* Simulation: write latency 2 and 3 lane cycles, read latency 4, shortest
  lane_clk phase 417 ps each way, the rate-switch test passes.

Not run or not judged here: the top's shift hold repair (left to sign-off's
report), an ECO stage on the routed databases, a second top round, and the
scan shift simulation and four-state reset check on the routed netlists. Both
ran on the placed netlists of the same RTL and pass: a shift through all 208
chains (1,806 cycles, longest chain 285) and every control output known from
13.5 ns after the resets.
