Fourth top layout: balanced clock branches
==========================================

The third top layout (third-top-layout, build of 62662ab) missed function
setup by 143.9 ps. Its worst paths ran from lanes 0, 2 and 4 into the SRAMs and
from the SRAMs into the line buffers, and both came from the clock branches
that the tree builder had made for the lane pins and the SRAM clock pins. This
record follows the change to those branches and the release run on the layout
that it gave.

Cause
-----

The builder gave the lanes' core_clk branch seven levels for eight pins and hung
lanes 0 and 1 on one leaf in the channel between them. That leaf drove 48.6 fF,
since its wires to the two pins ran along the lanes' north edge among their
data pins, and after routing lane 0 saw core_clk with 174 ps of slew, 50 ps
after the other lanes::

    2   48.6365    0.0502    0.0278    0.4858 ^ clkbuf_leaf_0_lane_core_clock/Y (BUFx12f_ASAP7_75t_L)
                   0.1745    0.0569    0.5428 ^ u_lane0/core_clk (mlp_lane)

The SRAMs' branch got eleven levels for 24 pins. At the tree stage it was
already 2 ps behind the registers, so its delay chain had nothing to add and
the planned 70 ps lead (DR-7) was never there; after routing the SRAMs of
channel 2 saw core_clk 66 ps after the line buffer that reads them (-93.8 ps
on ``u_chan2.u_bank1.u_meta.u_ram`` to ``u_chan2.u_line_buffer.line[46]``).

Fix
---

Commit 8f93be7 builds the lanes' core_clk and scan_clk branches and the SRAMs'
branch as balanced trees of BUFx12f cells (``BALANCED_BRANCHES``): a leaf at
each lane pin or SRAM column, a buffer midway between each pair of leaves, and
so on up to one top buffer, which the branch's delay chain and repeaters drive
as before. The lanes and the SRAM columns stand at one pitch (84.24 um), so
every pin sees the same cells and the same lengths of wire. Legalisation moved
the buffers by 2.7 um at most, and 8.0 um on the scan_clk branch.

At the tree stage, from the same placement:

======================  ===========================  ===========================
Branch                  third layout                 this layout
======================  ===========================  ===========================
SRAMs, tree alone       601.6 ps, 11 levels          393.2 ps, 4 levels
SRAMs, with chain       601.6 ps (2 ps behind)       536.0 ps (64 ps ahead)
lanes' core_clk         434.6 ps, 1.5 ps skew        450.7 ps, 11.2 ps skew
======================  ===========================  ===========================

The other changes of this run: ``make -n`` no longer writes content stamps
(14e8eb1), ``make signoff`` no longer empties the stage folders, so a clean
checkout on a kept build folder reruns only what changed (43ba250), the ECO's
report counts the pins over the slew and load limits (3daf81e), and the bench
catches mutant 99 and covers DR-2 in phase at lane_lo (merged in 5b9e98a, see
bench-and-mutants).

Stages
------

Flow figures in ps from the session of every mode: setup is the worse of
func_hi and func_lo at SS, hold the worst of every mode at FF.

======================  ==============  ==============  ==============  ==============
Stage                   setup, third    setup, fourth   hold, third     hold, fourth
======================  ==============  ==============  ==============  ==============
tree, repaired          +27.2           +25.1           -10.1           -16.2
global route, repaired  -55.6           -249.4          -47.8           -25.9
detailed route          -182.6          -108.5          --              --
route stage, repaired   -137.9          -20.0           --              --
ECO                     -138.3          +16.3           -23.6           -60.0
======================  ==============  ==============  ==============  ==============

The detailed route and route stage rows are func_hi's session. The global
routes' figure of the session of every mode came out far worse than the third
layout's, while a fresh global route of both databases in func_hi alone (the
stage report) read -81.6 ps against -227.4 ps, so the run went on to detailed
routing, where the branches showed their gain. Both routed with 0 violations.

The ECO's hold is now missed on the DFI outputs in shift, not on the DFI
inputs. The lanes see scan_clk through the balanced branch 325 ps after the
scan_clk pin at FF (lane 6), against 439 ps through the builder's branch of the
third layout, so the lanes launch their DFI outputs earlier than the top's
registers that the outputs' budget counts from::

    1    1.61    4.74   13.01  325.21 ^ lane_scan_clock_leaf_6/Y (BUFx12f_ASAP7_75t_L)
                  4.75    0.20  325.41 ^ u_lane6/scan_clk (mlp_lane)
    1    4.99   15.89  177.04  502.45 v u_lane6/dfi_wrdata[68] (mlp_lane)
    ...
                                -60.04   slack (VIOLATED)

The DFI inputs want the lanes' scan_clk late and the DFI outputs want it early,
and neither path has room for a cell between the port and the lane. From the
two layouts, the window in which both meet hold at FF is about 20 ps wide.

The stages of this layout were run from the committed flow in a trial folder
(the flow's ``ROUTE_RESULTS`` pointed elsewhere) and then moved into the build
folder with their content stamps, so that ``make signoff`` reused them.

A round of slew and load repair alone on the routed top of 62662ab
(``repair_routed_timing`` with no hold repair and no setup aim, tried in a
session of its own and not committed) found 94 slew violations and 2,073 long
wires, inserted 2,171 buffers, resized 1,162 cells, took setup to -293 ps and
was undone by the router.

Buffers and cells
-----------------

Counted in the final DEF by instance name (fill, decap, taps, lanes and SRAMs
left out); the SRAM inputs with ``scripts/sram_input_buffers.py`` on the final
netlist.

=========================================  ==============  ==============
Class                                      third layout    fourth layout
=========================================  ==============  ==============
buffers at the top                         66,424          59,576
of them slew and load repair (load_slew)   22,086          22,914
of them setup repair (rebuffer)            17,889          18,539
of them hold repair                        18,124          9,429
of them delay cells (HB)                   18,040          7,571
in front of the 4,512 SRAM inputs          22,536          17,067
placed cells at the top, lanes excluded    111,879         105,035
placed cells, top and eight lanes          285,039         278,195
=========================================  ==============  ==============

With the SRAMs' lead, hold repair put in 9,429 buffers against 18,124, and
the buffers in front of the SRAM inputs fell from 22,536 to 17,067.

Net names, and sign-off's view of the layout
--------------------------------------------

Before the release run, ``signoff run signoff/mlp_top.toml --only
slack,electrical -j 4`` on this layout (own output folder) read misses that the
flow had not seen::

    fail setup/func_hi/SS: -0.023209 ns, u_chan2.u_bank1.lines[1]$_DFF_P_/QN to u_chan2.u_bank1.u_meta.u_ram/ce_in; 3 of 33458 endpoints miss
    fail hold/func_hi/SS: -0.0207 ns, u_chan0.u_bank1.u_data0.u_ram/rd_out[59] to u_chan0.u_line_buffer.ring[59]$_DFFE_PP_/D; 203 of 33224 endpoints miss
    fail hold/func_hi/FF: -0.008958 ns, u_lane5/rd_data[72] to u_chan2.u_bank1.hold_data[72]$_DFFE_PP_/D; 58 of 33224 endpoints miss
    fail output_hold/shift/FF: -0.060741 ns, u_lane2/dfi_wrdata[68] to dfi2_wrdata[68]; 1168 of 3596 endpoints miss
    fail hold/shift/FF: -0.086147 ns, u_lane5/rd_data[72] to u_chan2.u_bank1.hold_data[72]$_DFFE_PP_/D; 2310 of 33432 endpoints miss

Its paths showed the SRAMs' branch nets with no wire at all: 3.45 fF on
``sram_clock_node_3_0``, the two pins alone, where the extracted SPEF holds
44.9 fF of wire, and 75.0 fF on ``sram_clock_leaf_1``, its three SRAM pins
alone. The branch code had named each buffer's output net after the buffer,
and Verilog keeps one name space for nets and instances. A run of
``--only equiv,lvs,gatesim`` then failed on the same 45 names::

    error run: yosys exited with 1: .../layout/final.v:273283: ERROR: Cannot add cell `\lane_core_clock_leaf_0'
      because a signal with the same name was already created at .../layout/final.v:50862.7-50862.29!

LVS passed. The finish stage now gives such a net a suffix (67f00ff), which
changes names only. The same check on a DEF with the 45 nets renamed that way
read setup and hold met in both function modes at every corner, and only the
lanes' DFI inputs short in shift::

    figures: period_ns=1 setup_slack_ns=0.005095 hold_slack_ns=-0.010032
    fail hold/shift/TT: -0.00074 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 8 of 33432 endpoints miss
    fail hold/shift/FF: -0.010032 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 290 of 33432 endpoints miss

So the function misses above and the shift misses on the lanes' paths came
from the lost wires, and the flow's own figures (+16.3 ps of setup after the
ECO) were nearer the mark. Naming the nets apart in the branch code comes next;
it rebuilds the top from the clock tree on, so it was left for a later layout.
An own scan of the final DEF also found one port, ``line2_ready``, that meets a
gate (OA22x2) with no buffer between; sign-off counts it under the DFI ports'
'tool:' row. The stage databases show the cause: the setup repair on the
global routes hung the gate straight on the port's net, beside the port's
buffer ``rebuffer2130``.

The release run was started twice and stopped twice before the run recorded
below: at a155cde, whose pending list held none of the misses above, and at
8565624, whose list held them all, once the names were found to be at fault.

Release run
-----------

``make signoff`` from a clean clone of commit 5f4023a, with ``build/`` linked
to the kept build folder, so that every stage of both flows was reused and only
the top's stage reports ran (wall times from ``build/signoff_times.txt``)::

    commit 5f4023a
    lane flow 2 s
    top flow 32 s
    lane sign-off 1361 s, exit 0
    measurements 664 s, exit 2
    top sign-off 6492 s

The lane's run (``signoff run signoff/mlp_lane.toml --record -j 8``)::

    SIGNOFF PASS mlp_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The top's run (``signoff run signoff/mlp_top.toml --record -j 8``)::

    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  grid         7 of 7 items passed, 192 s
    PASS  crossings    7 of 7 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  bench        33 of 33 items passed, 650 s
    PASS  lvs          7 of 7 items passed, 809 s
    PASS  coverage     3 of 3 items passed, 842 s
    PASS  power        21 of 21 items passed, 1134 s
    PASS  rtl          6 of 6 items passed, 1205 s
    PASS  parasitics   3 of 3 items passed, 1239 s
    OPEN  electrical   9 of 19 items passed, 1242 s
            fail slew/func_hi/SS: 26 pins over; worst wire68535/A 0.4613 ns (at most 0.32), rebuffer72181/A 0.445 ns (at most 0.32)
            fail slew/func_hi/TT: 13 pins over; worst load_slew65515/A 0.4118 ns (at most 0.32), wire68535/A 0.3691 ns (at most 0.32)
            fail slew/func_hi/FF: 8 pins over; worst load_slew65515/A 0.4076 ns (at most 0.32), load_slew70642/A 0.3523 ns (at most 0.32)
            fail port_buffers: 2337 ports meet logic with no buffer or pad between: dfi0_rddata[0], dfi0_rddata[100], dfi0_rddata[101], dfi0_rddata[102...
    OPEN  slack        52 of 54 items passed, 1246 s
            fail hold/shift/TT: -0.00074 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 8 of 33432 endpoints miss, by 0.002333 ns in all
            fail hold/shift/FF: -0.010032 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 290 of 33432 endpoints miss, by 1.403 ns in all
    PASS  corners      14 of 14 items passed, 1246 s
    PASS  macros       15 of 15 items passed, 1290 s
    OPEN  ir           0 of 2 items passed, 1443 s
            fail drop/VDD: 1.5841 % (at most 1.2), 11.1 mV at u_chan3.u_bank1.u_meta.u_ram (647.971, 197.52)
            fail drop/VSS: 1.2059 % (at most 1.2), 8.44 mV at u_lane3 (300.132, 46.953)
    PASS  routing      5 of 5 items passed, 2017 s
    PASS  gatesim      24 of 24 items passed, 2343 s
    PASS  mutants      2 of 2 items passed, 4395 s
    PASS  drc          3 of 3 items passed, 4994 s
    PASS  clocks       21 of 21 items passed, 6406 s
    PASS  exceptions   3 of 3 items passed, 6406 s
    PASS  sdc          47 of 47 items passed, 6461 s
    PASS  constrained  26 of 26 items passed, 6477 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mlp_top (not signed off): 26 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, faults, record

(slew repeats at func_lo and shift with the same pins; 108 minutes)

Every miss is on the pending list, so the run ends SIGNOFF OPEN. The lock
check found no lock folder beside the clone and compared nothing (N/A, where
the third layout's run counted it as passed); ``signoff lock`` from the usual
checkout passed. ``make signoff`` itself ends with an error, because ``make
measure`` fails (below). The whole run took 2 hours 11 minutes of sign-off,
the lane's on eight threads in 23 minutes, the top's in 108.

Own measurements
----------------

``make measure`` in the same run, beside the top's sign-off (the same figures
came from a run of it on the same build before, into a folder of its own):

* Flat timing of both netlists with both levels' SPEF: func_hi and func_lo
  setup +19.6 ps at SS; function hold -12.3 ps at FF on the AXI4-Lite write
  data into the register block (``axil_wdata`` to ``u_regs.w_data``), which
  sign-off by levels meets; shift setup +174.3 ps at SS and shift hold
  -32.5 ps at FF; hold inside each lane +12.3 ps, as the lane alone.
* Clocks at SS: lane_clk 430.0 ps (func_hi) and 428.0 ps (func_lo), 7.2 ps of
  skew; core_clk over every register of the top and the lanes 634.4 ps, 55.0 ps
  of skew (612.4 to 667.4 ps), so its mean misses the 590 ps target; the lanes'
  core_clk falls from 665.2 ps on lane 0 to 618.2 ps on lane 7, although their
  branch is balanced: the routes of its west half came out longer (46.4 fF
  against 31.7 fF on the second level, 108.6 ps against 94.6 ps), and its top
  net carries 71.2 fF with 87 ps of slew, so the trunks want upper layers
  and a stronger drive; the SRAM branch
  78.4 ps ahead of the registers at SS (54.8 ps at FF), inside the planned 60
  to 80 ps (DR-7); cfg_clk's interface registers 21.0 ps ahead of core_clk's at
  SS and 28.0 ps at FF.
* Layout: lane channels 10.152 um, SLVT 0% at both levels, chains of 274 to
  285 flops in the lane and 208 to 265 at the top.
* Ports that reach a lane straight: 2,352, each with the lane's buffer alone
  behind it.
* Latencies: write 2 and 3 lane cycles, read 4, shortest lane_clk phase
  417 ps; the bench's runs pass.

``make measure`` fails, because the core_clk mean misses 590 ps and flat
timing misses hold.

Before and after
----------------

=============================  ====================  ====================
Figure                         third layout          fourth layout
=============================  ====================  ====================
function setup, sign-off       -143.9 ps (70 ends)   +5.1 ps
function hold, sign-off, FF    met                   +4.6 ps
shift hold, sign-off, FF       -33.5 ps (1,160)      -10.0 ps (290)
slew, pins over at SS          37 (worst 618 ps)     26 (worst 461 ps)
IR drop, VDD and VSS           1.58% and 1.21%       1.58% and 1.21%
SRAM clock lead, SS            4.4 ps behind         78.4 ps ahead
lanes' core_clk, SS            601.4 to 666.1 ps     618.2 to 665.2 ps
buffers at the top             66,424                59,576
=============================  ====================  ====================

Not run or not checked
----------------------

* ``signoff run --release`` was not run, since the top is not signed off.
* The branch code still names each buffer's output net after the buffer; the
  finish stage renames them. The fix in the branch code rebuilds the top from
  the clock tree on and was left for the next layout.
* The trunks of the balanced branches were routed by the router's own choice
  of layers; a non-default rule on M6 and M7 for them was not tried.
* ``make scan-shift-top`` and ``make reset-x-placed`` were not run again; they
  read the placed netlists, which this build keeps from 62662ab.

