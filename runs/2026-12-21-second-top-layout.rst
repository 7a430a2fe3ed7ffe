Second top layout: the PHY clock per corner, held scan_clk wires and an ECO stage
===============================================================================

The first routed top (first-full-pass) missed DFI hold by 141 ps at FF, shift
hold by 267 ps, setup by 58.5 ps at SS, slew on 346 pins and IR drop at the
meta SRAMs. This record follows the changes made against those misses, the
three top layouts that tested them, and the whole sign-off run of the last one.
The lane is unchanged: its layout, views and sign-off are those of
first-full-pass.

Changes
-------

* Constraints (commit ae9df26). The top's virtual ``lane_clk_N``, against
  which the DFI ports are timed, took the PHY's 420 ps at every corner, while
  the lane's own DFI tree is 245 ps at FF. The PHY's tree is on the same die,
  so it now follows the corner as the lane's tree does: 420 ps at the slow
  corner, 304 ps at the typical and 237 ps at the fast one, from the lane's
  views (433.8, 314.2 and 245.3 ps). Sign-off names its corner in
  ``SIGNOFF_ROLE``; the layout flow times the slow corner's 420 ps. The
  specification's clock tree section states the assumption; the PHY's own
  corner figures remain a question to its owner.
* scan_clk's wires (a4b98f6). In func_hi scan_clk is held low, so the
  function modes' repair took the repeated wire from scan_clk to core_clk's
  test mux for a data net and buffered it for length and slew: the top's
  registers went from 776 ps after the tree to 1,165 ps after routing in
  shift, against the lanes' 825 to 838 ps. ``PROTECTED_CLOCK_PORTS`` now holds
  the port buffer, the repeaters and their nets as built. In the second layout
  the wire read 159.7 ps at FF at the tree stage and 165.9 ps on global routes.
* cfg_clk gets a port buffer ahead of its test mux (sign-off's port check).
* An ECO stage (``flow/common/eco.tcl``, ``ECO_MODES``) repairs slew, load,
  setup and hold on extracted wires in rounds, each routed and extracted
  again and undone where it loses, and the top finishes the ECO's database.
* The top estimates its wires from the extraction rules
  (``EXTRACTION_ESTIMATES``), repairs setup to a 25 ps margin and slew and
  load to 20% at global route.
* The meta SRAMs get M5 straps every 1.08 um of their own (IR).
* A clock branch's delay chain drove a bare wire to its tree's first buffer;
  that wire now gets repeaters every 60 um, as the scan_clk wire does
  (5e47a42, ed278d6).
* Own scripts: a port check for the ports that go straight to a lane
  (``make measure-ports``, below), and the clock measurement no longer counts
  the SRAMs' clock pins as core_clk registers.

Layouts
-------

All three start from the same placement (the placement stage did not change).
Setup is at SS and hold at FF, as the flow's reports give them (func_hi; the
ECO rows are the ECO's own figures on extracted wires).

============================  ==================  =================  ================  =========================
Stage                         A (1be2a96)         C (5e47a42)        D (ed278d6)       note
============================  ==================  =================  ================  =========================
tree, after repair            +34.6 / +9.7        +34.6 / +9.7       +34.6 / +9.6      core_clk 595.8 ps, skew 55.5
shift hold, tree stage        -39.8 to -20.8      -41.6 to -21.2     not repaired      A and C repair shift hold
global route, after repair    -92.0 / +10.1       -75.2 / +10.2      -62.8 / +10.4
shift hold, global route      -98.5 to -65.4      -65.9 to -24.4     not repaired
detailed route, repaired      -42.4 / +10.8       -522.4 / +10.9     +26.3 / +9.7      0 router violations each
ECO, shift                    hold -65.5 to -36.7 --                 --
ECO, func_hi                  -400.6 to -101.0    stopped            +26.5 (kept)      D's rounds all undone
============================  ==================  =================  ================  =========================

* A repaired shift hold at the tree and global route stages and again in the
  ECO's shift session. That session's hold buffers landed on func_hi's paths
  (setup from -42.4 to -400.6 ps), and func_hi's session won back all but
  -101 ps. Sign-off on A (``--only slack,electrical,ir,clocks``): setup
  -93.4 ps at SS on 44 endpoints (the register bridge), DFI hold and setup at
  every corner met, shift hold -62.3 ps at SS and -40.9 ps at FF, 17 pins over
  the slew limit, IR 2.81%.
* C added the repeaters on the branches. Its shift hold repair before
  routing put chains of up to 20 hold buffers on the register bridge's
  cfg_clk to core_clk paths, and detailed routing read -940 ps. It was
  stopped; the top repairs no shift hold since (70613bd).
* D is C without shift hold repair and with the ECO in func_hi only. Its
  ECO's three rounds each lost setup (round 3: -320.8 ps) and were undone;
  47 pins stayed past a library limit.

Sign-off of D
-------------

``signoff run signoff/mlp_top.toml --record -j 8`` on the build of commit
ed278d6 (constraints and sign-off configuration as at 84a6046), 97 minutes::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        33 of 33 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  electrical   9 of 19 items passed
          fail slew/func_hi/SS: 44 pins over; worst load_slew56683/A 0.4092 ns (at most 0.32)
          fail port_buffers: 2336 ports meet logic with no buffer or pad between [open: tool: ...]
    FAIL  slack        49 of 55 items passed
          fail output_hold/shift/FF: -0.046696 ns, cfg_reset$_DFF_P_/QN to scan_out[160]; 41 of 3596 endpoints
          fail pending/setup/func_*/SS: nothing fails under the pending row mlp_top:slack:setup/func_*/SS
          fail hold/shift/SS: -0.053101 ns, scan_in[162] to u_chan0.u_bank0.hold_data[248]$_DFFE_PP_/SI; 39 endpoints
          fail hold/shift/FF: -0.068074 ns, u_regs.cfg_tick$_DFF_P_/QN to u_ctl_bridge.rsp_valid$_DFFE_PP_/D; 764 endpoints
    PASS  corners      14 of 14 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.8067 % (at most 1.2), 19.6 mV at u_chan3.u_bank1.u_meta.u_ram
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed (all 30 of 30, control 17 of 20)
    PASS  drc          3 of 3 items passed (the deck on 290 of the die's 1449 windows)
    ERROR sdc, exceptions, clocks, constrained: openroad had not finished after 60 minutes
          (.../timing/func_hi/SS/audit.log)
    FAIL  levels       0 of 1 items passed
          fail mlp_lane: no run of its own has judged this GDS
    SIGNOFF FAIL mlp_top (not signed off): 21 passed; failed: slack, clocks, sdc,
    constrained, exceptions, levels; open: ir, electrical

Figures (``runs/signoff.csv``): setup +22.3 ps, hold -68.1 ps (shift, FF), 45,600
cells at synthesis, cell area 13,895 um2, wire length 2.02 m, power 194.4 mW.

* Function timing passes at every corner in func_hi and func_lo, DFI ports
  included: the DFI output hold at FF went from -141 ps to a pass with the
  PHY clock per corner, on the same lane views.
* slack fails on shift hold and scan output hold, which the top does not
  repair, and on one pending row that no longer fails (setup, written from
  layout A): the pending list now follows this run.
* The four constraint checks share one audit session a mode and corner, which
  traces each of the 6,785 ports in turn; func_hi's at SS had written 1,340
  ports of its second pass when it reached the 60-minute time-out.
  ``patience = 3`` is set for the next run.
* levels read no lane run: the lane's passing run (commit 0efa552, the same GDS)
  had been written to another folder than ``build/signoff/mlp_lane``. With it
  there, ``signoff run --only levels`` passes on the same build.
* port_buffers stays a 'tool:' row: the 2,336 DFI and PHY ports reach the
  lanes' pins straight, and sign-off counts a hardened block's pin as logic.
  ``make measure-ports`` stands in.

Own measurements of D
---------------------

``make measure`` and ``make scan-shift-top`` on the same build (commit
3a9df63 for the flat timing, which reads the constraints at the session's
corner; the others at ed278d6):

* Flat timing of both netlists with both levels' SPEF: func_hi and func_lo
  setup -22.2 ps at SS, on ``line0_data[0]`` only (flat, the SDC's mean clock
  arrival for port budgets counts the lanes' registers too, 600.5 ps against
  the top's own 621.6 ps, so the top's port paths read about 21 ps short);
  function hold +10.1 ps at FF; hold inside each lane +12.3 ps, as the lane
  alone; shift setup +149.7 ps at SS and shift hold -93.0 ps at FF.
* Clocks at SS: lane_clk 429.9 ps (func_hi) and 428.0 ps (func_lo), 7.2 ps of
  skew; core_clk over every register of the top and the lanes 600.5 ps, 68.3 ps
  of skew (575.5 to 643.8 ps), both within target; the SRAM branch 29.3 ps ahead
  of the registers (planned 60 to 80 ps, missed); cfg_clk's interface
  registers 40.1 ps ahead of core_clk's (35.0 ps at FF). In shift, scan_clk
  spans 695.7 to 843.0 ps over every register at SS.
* Layout: top utilization 23.3% of the free core area (cells only), 112,810
  cells with 67,360 buffers, 0% SLVT; lane channels 10.152 um; 48 top chains of
  208 to 265 flops.
* Ports that reach a lane straight: 2,352, each behind the lane's own buffer
  alone (``make measure-ports``; its self-test fails on a lane whose buffer is
  an inverter and on a top port with a second load).
* Latencies from the rate-switch test: write 2 and 3 lane cycles, read 4,
  shortest lane_clk pulse 417 ps each way; the bench's ten tests pass.
* Scan shift through all 208 chains of the placed netlists passes (longest
  285 flops).
* 22,055 buffers stand in front of the 4,512 SRAM inputs
  (``scripts/sram_input_buffers.py`` on the routed netlist).

The IR drop at the meta SRAMs
-----------------------------

The drop is local: cells beside the worst meta SRAM sit 6.5 mV below the
supply and the SRAM 19.7 mV (layout A). Each meta SRAM draws about 2.3 mA.
In the current file of the drop analysis it leaves through one M6 strap
along the SRAM's south edge, one M6-to-M7 via array and 5.4 um of a
0.544 um M7 strap to the nearest M8 strap; the M5 straps added over these
SRAMs (every 1.08 um) took the worst drop only from 2.96% to 2.81%. Upper
straps over these SRAMs are the next step.
