Seventh top layout: DFI read inputs in shift, the scan_en net and the shift lead
===============================================================================

The fifth and sixth top layouts (fifth-and-sixth-top-layouts) left shift hold
open on the DFI ports: with the lanes' scan_clk lead at 247 ps the DFI inputs
missed by 37.1 ps at FF, at 310 ps the DFI outputs missed by 87.2 ps (the
flow's timing), and no lead seemed to meet both. This record follows three
layouts built in one session from an empty build folder, and the release run on
the last of them.

Cause of the DFI input misses
-----------------------------

Inside each lane, every DFI read input (``dfi_rddata``, ``dfi_rddata_valid``)
reaches only the functional D pins of scan flops, through buffers and one AND
gate (144 SDFH D pins for the data bits, read from the lane's final netlist).
In shift, ``scan_en`` selects SI on every one of them, so shift captures no DFI
input; besides, the PHY holds its clocks low while the chains shift, so its DFI
flops do not change those inputs. The timer still checked their hold, for two
reasons that are not the circuit's:

* the kit's scan flop (SDFHx1 and the like) carries a D hold and setup check
  with no condition, beside the ones under ``!SE``, so a constant ``scan_en``
  removes none of them, even in flat timing;
* the lane's timing views are written with ``test_mode`` and ``scan_en`` free
  (PURUS-MLP specification, section Clocks and modes; DR-6), so at the top every DFI input pin
  keeps an arc against scan_clk, and the timer warns that pins tied at a
  model cannot switch its gates off.

The misses on the DFI inputs were therefore paths that shift does not have.

Changes
-------

* 8ac3401: the scan shift simulation gives the DFI read inputs new random bits
  before every shift edge, at both levels, and every chain must still shift its
  words (208 chains at the top, 20 in the lane, 1,160 and 145 input bits
  toggled). Its self-test toggles ``test_mode`` with them and fails on all 208
  chains, as it must.
* 214d513: the top's shift constraints bound the DFI read inputs like static
  inputs, to one scan_clk period without hold (``set_max_delay
  -ignore_clock_latency`` and ``set_false_path -hold``), as function already
  does for the scan ports; the specification states it with its reason and the
  simulation that asserts it.
* f1df7e4: only port nets that reach one cell are held in repair.
* b170d47: the lanes' scan_clk lead is 200 ps (was 247).

Layout of 214d513 (lead 247 ps)
-------------------------------

The flow (``make signoff`` on eight threads; its lane flow, unchanged, took
43 s) gave, from the session of every mode (setup at SS, hold at FF):

===================  =============  ============  ===============================
Stage                Setup (func)   Hold (func)   Note
===================  =============  ============  ===============================
global route         -170.6 ps      +10.4 ps      2,095 tracks over the adjusted
                                                  capacity, all with free tracks
detailed route       -9.4 ps        --            16 violations, mended
ECO                  +13.0 ps       +10.0 ps      62 pins over the slew limit
===================  =============  ============  ===============================

The whole sign-off run was stopped after 1,490 s, once its slack and
electrical checks had read (``make signoff``; lock, size, structure,
placement, design, equiv, grid, rtl, crossings, lvs, bench, parasitics,
corners, coverage, power, macros, ir, routing and gatesim had passed; drc,
mutants, clocks, sdc, constrained and exceptions had not finished):

* slack: setup +12.0 ps at SS and function hold +6.8 ps at FF; shift hold on
  the paths into the lanes met at every corner, so the pending row for it
  was stale; output hold in shift -9.0 ps at FF on 308 endpoints, the DFI
  outputs and ``laneN_rate_lo``::

      0.2973 ^ u_lane6/scan_clk (mlp_lane)
      0.4744 v u_lane6/dfi_wrdata[68] (mlp_lane)
      0.4757 ^ u_chan3.u_line_buffer.ring[245]$_DFFE_PP_/CLK    (reference register)
      0.4837   clock uncertainty
     -0.0090   slack (VIOLATED)

* electrical: slew over the limit on 61 pins at SS, led by the chains' enable
  buffers at 5.48 ns. The top's ``scan_en`` port net reached 49 cells (the 48
  chains' enable buffers and one more) over 1,688 um of wire with no buffer:
  buffer_ports leaves inputs under case analysis alone, and since 7bdc458 the
  port nets were held from the clock tree on, so repair could no longer buffer
  it either. It was the only held port net with more than one load.
* rebuilt: the committed views were the fourth layout's.

A timing session of the open timer on sign-off's extracted FF parasitics
reproduced the output hold figure (-8.996 ps) and split the other shift paths
between the lanes and the top at FF: the lanes' outputs into the top's
registers +4.5 ps, the top's registers into the lanes +97.7 ps. The layout
tool's own timer, on the same parasitics, read -74.8 ps on the DFI outputs:
it chose another reference register (``ring[707]``, 541.6 ps) and timed the
registers' scan_clk path about 13% slower (core_clk's test mux at 241.6 ps
against sign-off's 213.2 ps; each BUFx2 of the delay chain 10.6 to 10.9 ps
against 9.3 to 9.6 ps), while the lanes' branch came out the same in both.
This is why the flow's shift hold (-45 to -95 ps in the ECO reports of all
three layouts) never matched sign-off's; the flow's figures for shift are not
used to set the lead.

Layout of f1df7e4 (lead 247 ps)
-------------------------------

With ``scan_en`` left to repair, the ECO left 12 pins over the slew limit (flow
count; 62 before) at setup +21.0 ps and function hold +10.3 ps. Its shift lead
was still 247 ps, so it was not signed off.

Seventh layout, b170d47 (lead 200 ps)
-------------------------------------

At the tree stage the registers saw scan_clk at 710.9 ps on average in shift,
the lanes' branch tree 388.0 ps, and seven BUFx2 of chain took the lane pins
to 513.3 ps against the target of 510.9 ps.

===================  =============  ============  ===============================
Stage                Setup (func)   Hold (func)   Note
===================  =============  ============  ===============================
tree                 +25.3 ps       +10.0 ps
global route         -14.0 ps       +10.6 ps      3,246 tracks over the adjusted
                                                  capacity, all with free tracks
detailed route       +25.7 ps       --            0 violations
ECO                  +25.7 ps       +10.9 ps      16 pins over the slew limit
===================  =============  ============  ===============================

Sign-off's slack and electrical checks alone on it (``signoff run
signoff/mlp_top.toml --only slack,electrical``, in a folder of its own,
380 s): every slack item met, setup +34.2 ps and hold +9.0 ps, shift
included; slew 19 pins at SS, 12 at TT and 9 at FF, worst
``load_slew58796/A`` at 451 ps; port_buffers 2,336 ports, all DFI and PHY
ports (the 'tool:' row, tried again). The pending list was set from these
(85c1d5a): the shift hold row goes, the slew row carries the new figures.

Every slew miss is a point-to-point net between two repair buffers in the
west half (x 40 to 95 um, y 100 to 135 um), routed 214 to 326 um for a span of
about 40 um, so even a BUFx10 to BUFx16f driver leaves the far pin's edge at
325 to 451 ps. The ECO's repair rounds did not take them. Keeping these nets
near their span at routing, as the flow already does for the nets that a lane
drives, or repeating them at the middle of their routes in the ECO, are the
next steps.

Slew: detoured routes kept near their span (1a12369)
----------------------------------------------------

A trial session on the ECO database of b170d47 took the 16 nets that the flow
counted over the slew limit, destroyed their wires, kept each to 1.25 times its
pins' span plus 10 um and routed them again: they came out at 45 to 66 um, the
flow counted no pin over the limit, setup read +27.0 ps and the router left no
violation. Commit 1a12369 makes this the ECO's last step
(``flow/common/slow_routes.tcl``), for nets whose far pin stays over the limit
after the repair rounds and whose route runs past that allowance. Only the ECO
and the finish stage ran again; the ECO's repair rounds repeated the earlier
figures exactly, then routed the 16 nets again (setup +27.0 ps, function hold
+10.9 ps, no violation).

Sign-off's slack and electrical checks alone on it (380 s): every slack item
met, setup +34.3 ps and hold +8.8 ps; slew 2 pins over at SS
(``rebuffer30241/A`` 333 ps, ``load_slew63196/A`` 329 ps) and 1 at TT
(321 ps), none at FF. Neither is among the 16 nets routed again: the flow's
timer read both under the limit, and sign-off's a little over. A timing
session of the open timer on sign-off's SS parasitics of the release run shows
``load_slew63195`` (BUFx16f) driving 56.9 fF into ``load_slew63196/A``, a wire
load that only a detour gives for pins about 40 um apart; so the ECO's choice
of nets wants a margin under the limit (for example the nets whose far pin is
over 90% of it), not a stronger driver. The pending list and the top's views were set from this layout (cec5024).

Release runs
------------

Two whole runs, each ``make signoff`` from a clean clone on a kept build
folder, with no stage of the flow run again (the lane's flow 0 s, the top's
reports only):

* 85c1d5a, on the layout of b170d47: lane SIGNOFF PASS (28 checks); top
  SIGNOFF OPEN with 29 checks passed and electrical open on its pending rows
  (slew 19 pins at SS, port buffers). Top sign-off 2,968 s, lane sign-off
  755 s, measurements 350 s.
* cec5024, on the layout of 1a12369, the release run: lane SIGNOFF PASS (28
  checks); top SIGNOFF OPEN with 29 checks passed and electrical open on its
  two pending rows. Top sign-off 3,015 s, lane sign-off 844 s, measurements
  356 s (``build/signoff_times.txt``); the clocks, sdc, constrained and
  exceptions checks finished within the run, at 2,940 to 3,007 s.

Sign-off figures of the release run (``runs/signoff.csv`` by ``--record``):

==============================  =========================  =====================
Item                            Release run, cec5024       Release 1.0, 5f4023a
==============================  =========================  =====================
setup, worst (func_hi, SS)      +34.3 ps                   +5.1 ps
hold, function (FF)             +10.4 ps                   +4.6 ps
hold, shift (FF)                +8.8 ps                    -10.0 ps
slew over 320 ps (SS)           2 pins, 333 ps             26 pins, 461 ps
port buffers ('tool:')          2,336 ports                2,337 ports
IR drop, VDD and VSS            1.12%, 0.79%               1.58%, 1.21%
DRC, LVS                        0, pass                    0, pass
cell area of the top            12,116 um2                 13,034 um2
placed cells of the top         97,909                     --
==============================  =========================  =====================

Own measurements of the same build (``make measure``, exit 2): lane_clk
430.0 ps with 7.3 ps of skew at SS; core_clk 592.3 ps over all 34,257
registers with 38.5 ps of skew (the 590 ps target, missed at 634.4 ps in
release 1.0, is met); cfg_clk 1.1 ps from core_clk at their interface; the
SRAMs' clock pins 57.5 ps ahead of the registers at SS against 60 to 80 ps
(missed by 2.5 ps), 38.4 ps at FF; flat timing of both netlists -4.7 ps of
function hold at FF (channel 0's line buffer to ``line0_*``) and -15.9 ps of
shift hold at FF (write and tag inputs into the port registers), which
sign-off by levels meets; ports reaching a lane straight 2,352, 0 fail;
latencies and the rate-switch pulse as before. The scan shift simulation and
the reset check on the placed netlists pass (``make scan-shift-top
reset-x-placed`` at cec5024), and CI passed at cec5024 (10 passed, 718 s).

After the release run: a margin in the ECO's choice of nets (7dc89dc)
--------------------------------------------------------------------

Commit 7dc89dc chooses the nets to route again against the slew limit less
10%. On the release layout's routes the ECO then routed 20 nets again (the 16
before and 4 that the flow's timer read just under the limit), counted no pin
over the limit, and kept setup at +27.0 ps and function hold at +10.9 ps with
no routing violation. Sign-off's slack and electrical checks alone on that
layout (369 s) found no pin over the slew limit at any corner, setup +34.2 ps
and hold +9.0 ps; only the port buffer 'tool:' row stays. The top's views and
the pending list (slew row removed) were committed from it (70cb315).

Release run at 70cb315
----------------------

``make signoff`` from a clean clone of 70cb315 on the kept build folder of
7dc89dc's layout, with no stage of the flow run again: lane SIGNOFF PASS (28
checks); top SIGNOFF OPEN with 29 checks passed and electrical open on
its one pending row, the port buffer item ('tool:'). Setup +34.2 ps at SS,
function hold +10.4 ps at FF, shift hold +9.0 ps at FF, no pin over the slew
limit at any corner. Top sign-off 2,863 s, lane sign-off 753 s,
measurements 317 s (exit 2). Own measurements as at cec5024 within 0.2 ps: core_clk 592.5 ps
(skew 38.3 ps), the SRAMs' clock pins 57.7 ps ahead at SS (missed by 2.3 ps),
flat timing -4.8 ps of function hold and -16.0 ps of shift hold at FF; CI
passed at 70cb315 (10 passed, 719 s). This is the release run that the README
names; the run at cec5024 above stays recorded.

Outcome
-------

Shift hold on the DFI ports, open since the first full pass, is closed: the
inputs by constraints that say what shift does, with a simulation that
asserts it, and the outputs by a lead set from sign-off's own figures. Slew
is down from 26 pins in release 1.0 to 2 pins just over the limit, and the
port buffer row remains the command's. Slew closed after the run at cec5024,
with the ECO's margin. Open: the SRAM clock lead 2.5 ps short of
60 ps in the own measurement, the flat timing misses on top-only paths, and
the mismatch between the layout tool's timer and sign-off's on the registers'
scan_clk path, which leaves the flow unable to judge shift hold between the
lanes and the top by itself.
