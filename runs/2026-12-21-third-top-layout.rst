Third top layout: one repair session for every mode, a grid over the meta SRAMs
===============================================================================

The second top layout (second-top-layout, build of ed278d6) missed shift hold
by 68.1 ps at FF, slew on 44 pins and IR drop at the meta SRAMs (2.81%), and
four constraint checks and levels were not judged. This record follows the
changes made against those misses and the third top layout, built from an
empty build folder at commit 62662ab. The lane was rebuilt on the way, byte
for byte equal to the lane of first-full-pass, and its whole sign-off run
passed again (below).

Changes
-------

* Repair in every mode at once (92288dc). A new stage session reads func_hi,
  func_lo and shift at the slow and the fast corner as six scenes, each with a
  mode of its own, since the DFI clock of the top's constraints follows the
  corner. It repairs setup and then hold after the clock tree and on the global
  routes, and the ECO runs in one such session. The lanes are now timed by
  their fast view at the fast corner; before, every session read their slow
  view at both corners. The kit's delay cells are let into hold repair alone.
* Grid over the meta SRAMs (e75e38f). The northmost M8 pair now runs over the
  row of meta SRAMs, and each meta SRAM gets M6 straps every 2.16 um and M7
  straps every 4.32 um of its own.
* Clock branches (22b6523). A strong buffer now stands behind each
  branch's delay chain. On the first global routes, the chain's last BUFx2 of
  the lanes' scan_clk branch drove 42 fF with 278 ps of slew, the lanes saw
  scan_clk some 200 ps late, and their DFI inputs missed shift hold by 111 ps.
  The lanes' scan_clk branch is now built to 10 ps of skew (39 ps before,
  which left lanes 0 and 7 late by 20 ps).
* Slew and load on the global routes stay in func_hi's session (cab8067). In
  the session of every mode the same repair inserted 23,762 buffers, most of
  them for edges on nets over the lanes, and took setup from -58 ps to -462 ps.
* Build: each stage reruns when its inputs' content changes (content stamps);
  ``make signoff`` runs the lane's sign-off beside the top's flow and writes
  the lane's run where the top's levels check reads it; the GDS merge writes
  no dates, so a rebuild gives the same file; the views of both levels are
  kept compressed under ``views/`` and checked by sign-off's rebuilt check;
  ``make handoff`` collects the hand-off views; CI runs the top's early
  sign-off beside the lane's.

Stages
------

Flow figures of the third layout in ps, setup at SS and hold at FF unless
named; the stage rows after the tree are those of the session of every mode.

======================  ===========  ===========  ==============  ==============  =========================
Stage                   func_hi      func_lo      shift hold SS   shift hold FF   note
======================  ===========  ===========  ==============  ==============  =========================
tree, before repair     +34.7        +77.6        -101.1          -74.4           function hold -87.8 (SS)
tree, repaired          +31.6        +27.2        +13.8           -10.1           function hold +10.0
global route, repaired  -28.8        -55.6        -32.2           -47.8           function hold +11.7
detailed route          -182.6       --           --              --              func_hi's session
route stage, repaired   -137.9       --           --              --              0 router violations
ECO                     -138.3       -138.3       +1.2            -23.6           0 router violations
======================  ===========  ===========  ==============  ==============  =========================

The shift hold that remains is on the DFI inputs of the lanes (``dfiN_rddata``
to the lane's pin). No cell fits between the port and the lane, which abuts
the south edge, and the path's clocks part at the scan_clk port: the input's
budget counts from a top register, and the lane's pin takes the lanes' scan_clk
branch, so 5% of each side's insertion counts against hold.

The function setup miss came with routing. The worst path runs from lane 0's
``rd_data[182]`` to ``u_chan0.u_bank0.u_data1.u_ram/wd_in[182]`` (-137.7 ps).
The tree builder had hung lanes 0 and 1 on one leaf of the lanes' core_clk
branch with 47 fF of wire, and after routing lane 0 saw core_clk at 664 ps
against 605 to 618 ps for the others, with 164 ps of slew at its pin. The
SRAMs' branch also lost its lead on the registers (4.4 ps behind, against the
planned 60 to 80 ps ahead; 42 ps ahead at the tree stage). A trial of a fix
follows below.

Buffers and cells
-----------------

Counted in the final DEF by instance name (fill, decap and taps left out).

=========================================  ==============  ==============
Class                                      second layout   third layout
=========================================  ==============  ==============
buffers at the top                         67,360          66,424
of them slew and load repair (load_slew)   --              22,024
of them setup repair (rebuffer)            --              17,889
of them hold repair                        --              18,124
of them delay cells (HB)                   0               18,040
in front of the 4,512 SRAM inputs          22,055          22,536
placed cells at the top, lanes excluded    112,810         111,879
placed cells, top and eight lanes          --              285,039
=========================================  ==============  ==============

The whole design holds 285,039 placed cells against the 208,000 of the
requirements; it synthesizes to 192,224 (45,600 at the top and 18,328 a lane).

Sign-off of the lane
--------------------

``signoff run signoff/mlp_lane.toml --record -j 4`` on the rebuilt lane (48
minutes)::

    SIGNOFF PASS mlp_lane: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` came out equal to first-full-pass's.

Sign-off of the top
-------------------

``signoff run signoff/mlp_top.toml --record -j 8`` on the build of commit
62662ab (views as committed in 5a15f13, pending list as in this record's
commit)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 100 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  crossings    7 of 7 items passed, 322 s
    PASS  grid         7 of 7 items passed, 476 s
    PASS  equiv        6 of 6 items passed, 613 s
    PASS  rtl          6 of 6 items passed, 737 s
    PASS  bench        33 of 33 items passed, 856 s
    PASS  lvs          7 of 7 items passed, 947 s
    PASS  coverage     3 of 3 items passed, 1189 s
    PASS  power        21 of 21 items passed, 1281 s
    PASS  parasitics   3 of 3 items passed, 1614 s
    OPEN  electrical   9 of 19 items passed, 1618 s
            fail slew/func_hi/SS: 37 pins over; worst rebuffer110590/A 0.6177 ns (at most 0.32), rebuffer110557/A 0.5596 ns (at most 0.32)
            fail port_buffers: 2336 ports meet logic with no buffer or pad between: dfi0_rddata[0], dfi0_rddata[100], dfi0_rddata[101], dfi0_rddata[102], 
    OPEN  slack        49 of 54 items passed, 1625 s
            fail setup/func_hi/SS: -0.14389 ns (at least 0), u_lane0/rd_data[182] to u_chan0.u_bank0.u_data1.u_ram/wd_in[182]; 70 of 33458 endpoints miss,
            fail hold/shift/SS: -0.014319 ns (at least 0), dfi1_rddata_valid to u_lane1/dfi_rddata_valid; 294 of 33432 endpoints miss, by 1.37 ns in all
            fail hold/shift/TT: -0.026533 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 1067 of 33432 endpoints miss, by 11.72 ns in all
            fail hold/shift/FF: -0.033547 ns (at least 0), dfi1_rddata[49] to u_lane1/dfi_rddata[49]; 1160 of 33432 endpoints miss, by 22.22 ns in all
    PASS  corners      14 of 14 items passed, 1625 s
    PASS  macros       15 of 15 items passed, 1924 s
    OPEN  ir           0 of 2 items passed, 2124 s
            fail drop/VDD: 1.5841 % (at most 1.2), 11.1 mV at u_chan3.u_bank1.u_meta.u_ram (647.971, 197.52)
            fail drop/VSS: 1.2057 % (at most 1.2), 8.44 mV at u_lane3 (300.132, 46.953)
    PASS  gatesim      24 of 24 items passed, 2376 s
    PASS  routing      5 of 5 items passed, 2643 s
    PASS  mutants      2 of 2 items passed, 4873 s
    PASS  drc          3 of 3 items passed, 5114 s
    PASS  clocks       21 of 21 items passed, 6653 s
    PASS  exceptions   3 of 3 items passed, 6653 s
    PASS  sdc          47 of 47 items passed, 6704 s
    PASS  constrained  26 of 26 items passed, 6714 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mlp_top (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, faults, record

(slew and func_lo's setup repeat at the other modes and corners; 112 minutes)

* Every miss is on the pending list, so the run ends SIGNOFF OPEN with 27
  checks passed. The constraint audit, which the second layout's run did not
  finish in 60 minutes, finished in about 85 minutes at ``patience = 3``, and
  clocks, sdc, constrained and exceptions all pass. levels passes on the lane's
  run of the same GDS, written where ``make signoff`` now writes it.
* DRC passes (the deck on 290 of the die's 1,449 windows), and so do LVS,
  equivalence, the bench on RTL and netlists, coverage (98.9% of lines, 99.3%
  of branches) and mutants (30 of 30, control 17 of 20).
* Shift hold is missed only on the lanes' DFI inputs, and scan output hold,
  which the second layout missed by 46.7 ps, now passes.
* Power reads 316.6 mW against 194.4 mW in the second layout's run; each lane
  now counts with the 15.6 mW of its own run.

Own measurements
----------------

``make measure``, ``make scan-shift-top`` and ``make reset-x reset-x-placed``
on the same build:

* Flat timing of both netlists with both levels' SPEF: func_hi and func_lo
  setup -137.2 ps at SS; function hold -1.3 ps at FF (flat only, where the
  top's sign-off meets it); hold inside each lane +12.3 ps, as the lane alone;
  shift setup +186.6 ps at SS and shift hold -33.0 ps at FF.
* Clocks at SS: lane_clk 429.9 ps (func_hi) and 428.0 ps (func_lo), 7.2 ps of
  skew; core_clk over every register of the top and the lanes 619.4 ps, 64.7 ps
  of skew (601.4 to 666.1 ps, lane 0 at 664.0 ps); the SRAM branch 4.4 ps
  behind the registers (planned 60 to 80 ps ahead, missed, so
  ``make measure-clocks`` fails); cfg_clk's interface registers 14.4 ps ahead
  of core_clk's at SS and 23.5 ps at FF (40.1 ps and 35.0 ps in the second
  layout).
* Layout: lane channels 10.152 um, SLVT 0% at both levels, chains of 274 to
  285 flops in the lane and 208 to 265 at the top.
* Ports that reach a lane straight: 2,352, each with the lane's buffer alone
  behind it.
* Latencies: write 2 and 3 lane cycles, read 4, shortest lane_clk phase
  417 ps.
* Scan shift through all 208 chains of the placed netlists, longest 285 flops:
  pass. No control output unknown after reset, on the RTL and the placed
  netlists: pass.

``make measure`` ends with a failure, because the SRAM clock lead is missed.

Before and after
----------------

=============================  ====================  ====================
Figure                         second layout         third layout
=============================  ====================  ====================
function setup, sign-off       +22.3 ps              -143.9 ps
shift hold, sign-off, FF       -68.1 ps (764 ends)   -33.5 ps (1,160 ends)
shift hold, sign-off, SS       -53.1 ps (39 ends)    -14.3 ps (294 ends)
scan output hold, FF           -46.7 ps              met
slew, pins over at SS          44 (worst 409 ps)     37 (worst 618 ps)
IR drop, VDD and VSS           2.81% and 2.55%       1.58% and 1.21%
cfg_clk against core_clk, SS   -40.1 ps              -14.4 ps
SRAM clock lead                29.3 ps ahead         4.4 ps behind
=============================  ====================  ====================

Next flow
---------

Commit 341d77c gave each lane pin that lies far from its branch leaf
repeaters of its own and built only the lanes' scan_clk branch to 10 ps. Its
trial from the same placement reached the tree stage with every function
scene met and shift hold at -13.1 ps at FF, but the pin repeaters added 20 to
24 ps of skew to both lane branches (a lane beyond 60 um got one, its
neighbour none), and its global routes read -308.8 ps before repair. Its
detailed routes read -236.5 ps and -91.5 ps after repair, with 30 router
violations left after 34 minutes, so it was stopped there and not finished or
signed off, and the change was taken back, so that the flow again builds
the third layout. A repeater rule that treats every pin of a branch alike
comes next.

Not run or not checked
----------------------

* ``make signoff`` from a clean checkout: not run on this commit. The lane's
  and the top's flows, sign-off runs and measurements were run one by one on
  one build folder, as listed above.
* The flow's own stage reports of each mode were not read for this record;
  the figures above come from the session of every mode, sign-off and the
  own measurements.
* Lanes in phase at lane_lo (part of DR-2's test) are not run.
