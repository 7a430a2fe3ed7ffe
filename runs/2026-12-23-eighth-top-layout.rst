Eighth top layout: RTL and constraint repairs, laid out once
============================================================

Four faults, three of the RTL and one of the lane's constraints, changed the
laid-out design, so they were mended together and both levels were laid out
again from an empty build folder on this machine. Each RTL fault has a run of
the top-level testbench that fails on the RTL of 7d7806f and passes after the
mend.

Faults and mends
----------------

===========================================  ==========================  ======================
Fault                                        Bench run (fails at         Mend
                                             7d7806f)
===========================================  ==========================  ======================
RATE_STATUS read right after RATE_SWITCH      ``rate_status_poll``        7d07e38
misses the switch (lanes 2 to 7)
read halves streaming through a lane          ``reset_lane_stream``       f1a8db4
reset's release paired across bursts
lane reset in a rate handover leaves the      ``reset_lane_flip``         a042123, 86de3da,
ports open past the ninth core edge, and                                  b12561e, bc3f013,
``laneN_rate_lo`` at the new rate                                          5d3dced, 472d8ef
QUIET_WINDOW crossing: reason untrue, skew    (sign-off timing)           6672120
of its bits not bounded
===========================================  ==========================  ======================

* ``RATE_SWITCH`` was answered at the first cfg_clk edge after its
  handshake, but a lane's switch state reaches ``RATE_STATUS`` only after a
  round trip through the channels, one channel a core cycle each way. The
  register block now holds the response three cfg cycles more, the round trip
  to channel 3, so it rises at the fourth edge. The bench run fails on lanes 2
  to 7 at 7d7806f ("RATE_STATUS ff030003 read at H+3 ... bit 10 clear") and
  passes after, with the read at H+6.
* The lane paired the first valid cycle after its reset as half 0. A flag,
  cleared by the reset and set by the first cycle without valid, now gates the
  pairing. At 7d7806f two of the eight releases of the sweep mispair on every
  lane ("ECC_CORRECTED 7, ECC_UNCORRECTABLE 25, events 110, on clean data");
  after the mend every count is 0.
* The lane's reset synchronizer runs on the muxed lane_clk, which has no edge
  while the rate mux hands over. The core side now takes ``lane_rst_n``
  through a synchronizer of its own and holds its request while the pin is
  low, and the PHY rate output is ANDed with the lo side's reset, whose clock
  runs. At 7d7806f 86 of 288 trials left the readies high after edges 9 to
  12, and about 120 left ``laneN_rate_lo`` at 1 past the third lo clock edge;
  after the mend all 288 pass.
* QUIET_WINDOW's 16 bits were bounded only to 833.333 ps each, which let a
  mixed value last two lane cycles. func_hi, func_lo and the view constraints
  now bound every bit from the register to the first stage to 416.667 ps, and
  the crossing's reason says what is true. On the lane's synthesized netlist
  the bound binds 16 registers to 16 D pins. There is no bench run for it: the
  RTL does not change, and sign-off's timing checks the bound.

The new output gate of ``laneN_rate_lo`` needed four constraint steps, each
found by the flow or by a sign-off trial:

=========  ==================================================================
Commit     What the layout showed, and the change
=========  ==================================================================
86de3da    the lane's flow padded the lo-side reset's path for func_lo hold
           by about 400 ps, then missed its func_hi bound by 366 ps; the path
           moves the pin only while ``lane_rst_n`` is low, so it is bounded
           like the reset pin, without hold
b12561e    the lane's views gave ``lane_rate_lo`` a 128 ps arc from
           lane_lo_clk through the lo control clock, and the top's tree stage
           read -294.8 ps of hold on it; the views drop every path from the
           lo-side reset (the timing model drops exceptions that name an end)
bc3f013    the lane's flow padded the same path for shift hold on the net
           that the register shares (+80 ps on the register's path, -23.7 ps
           of func_hi setup at the top); shift drops that hold check
5d3dced    a lane sign-off trial missed output setup in func_lo by 153.5 ps
           (833 ps bound less 731 ps outside) and found an unlisted crossing;
           the func_lo bound is one lane_lo period, and the crossing is
           listed as scheme "other" with its reason
=========  ==================================================================

The hold exception lies inside lane_lo in func_lo, so a bench monitor
(472d8ef) asserts that with the pin high ``laneN_rate_lo`` moves only as its
register can. On trial copies that let the lo side move the pin with the pin
high, it fails 10 of 15 runs.

Layouts
-------

The flow ran on eight threads from an empty build folder. The lane's flow took
about 80 s each time; its routed setup is +12.7 ps and hold +10.4 ps (the
flow's report). The top's stages read (the flow's timer; hold at FF with the
PHY at 420 ps in function, so the function hold column shows the DFI outputs
against the requirements' figure):

::

    ==========================  =========  =========  ========  ===========  ==============
    Top on the lane of          Stage      Setup      Shift     Overflow     Note
                                           (func)     hold
    ==========================  =========  =========  ========  ===========  ==============
    a042123 (first mends)       route      +3.9 ps    -12.8 ps  4,237        not signed off,
                                ECO        +3.9 ps    -13.0 ps               lane changed
    5d3dced                     tree       +26.4 ps   -20.8 ps
                                global     -146.3 ps  -129.0 ps 11,393
                                route      -78.5 ps   -70.7 ps
                                ECO        -83.9 ps   -69.4 ps
    cf3a2a1 (ECO func_hi)       ECO        -4.2 ps    --
    ==========================  =========  =========  ========  ===========  ==============

On the layout of 5d3dced sign-off's slack check alone failed one endpoint by
83.1 ps, the read data of channel 0's bank 0 meta SRAM into the line buffer,
through 24 repair buffers that no ECO round took out; hold was met
everywhere at +7.2 ps. The ECO now follows its session of every mode with a
func_hi session that removes the repair buffers on the worst failing setup
paths before its rounds (cf3a2a1). On the same routed database it removed 24
and ended at -4.2 ps on one endpoint in the flow's timer; sign-off's slack
and electrical checks alone then met every slack item, setup +4.6 ps and hold
+10.7 ps, shift included, with the port buffer 'tool:' row unchanged at 2,336
ports (413 s). The tree, global route and route stages repeated their figures
exactly.

Release run at 083d187
----------------------

``make signoff`` from a clean clone of 083d187 on the kept build folder, with
no stage of the flow run again (lane flow 0 s, top flow 7 s): lane SIGNOFF
PASS (28 checks, 847 s); top SIGNOFF OPEN with 29 checks passed and
electrical open only on the port buffer 'tool:' row (3,151 s); measurements
396 s, exit 2. A first release run at 92db248 failed the lane's clocks check
on port skew in func_lo (the lo side's reset synchronizer at 57.6 ps against
lane_clk's mean of 436.4 ps); it was stopped, the register was listed under
``[[timing.offset]]`` with its reason (083d187), and the run started again.

==============================  =========================  =====================
Item                            Release run, 083d187       Release run, 70cb315
==============================  =========================  =====================
lane setup, hold                +14.6 ps, +10.6 ps         +20.3 ps, +7.9 ps
top setup (func_hi, SS)         +4.6 ps                    +34.2 ps
top hold, function (FF)         +10.7 ps                   +10.4 ps
top hold, shift (FF)            +10.7 ps                   +9.0 ps
slew over 320 ps                none                       none
port buffers ('tool:')          2,336 ports                2,336 ports
IR drop, top VDD and VSS        1.12%, 0.79%               1.12%, 0.79%
IR drop, lane                   0.50%                      0.45%
mutants, all and control        30 of 30, 18 of 20         30 of 30, 18 of 20
top cells synthesized, placed   44,540, 130,086            45,600, 97,909
==============================  =========================  =====================

Own measurements of the same build (``make measure``, exit 2): lane_clk
438.7 ps with 8.2 ps of skew at SS; core_clk 592.7 ps over 34,273 registers
with 46.3 ps of skew; the SRAMs' clock pins 73.0 ps ahead of the registers at
SS (50.1 ps at FF), inside the 60 to 80 ps of DR-7; cfg_clk 6.1 ps from
core_clk at their interface at SS and -12.9 ps at FF; flat timing func_hi
setup -4.6 ps (channel 0's bank 0 data SRAM into the line buffer), function
hold +10.4 ps, shift hold -44.4 ps on the lo-side reset's paths into
``laneN_rate_lo`` that the flat session timed without the lane's shift
exception (ad6f289 adds it; next worst -0.1 ps); ports reaching a lane
straight 2,352, 0 fail; latencies and the rate-switch pulse as before; DFI
hold against 420 ps as below. ``make scan-shift-top`` (208 chains, 1,160 input
bits toggled) and ``make reset-x reset-x-placed`` pass on this build, and CI
passed at 083d187 (10 passed, 842 s, beside the release run). The routed
top has 21,315 buffers in front of the 4,512 SRAM inputs
(``scripts/sram_input_buffers.py``).

DFI hold against the requirements' PHY insertion
------------------------------------------------

The top's function constraints time the PHY's DFI flops 420, 304 and 237 ps
after its clock pin at SS, TT and FF, an assumption that the integration notes
list; the requirements give 420 ps. ``make measure-dfi`` (part of ``make
measure``) now times DFI output hold at FF in flat timing with the PHY at
420 ps. In the release run it read -145.9 ps in func_hi and -145.0 ps in
func_lo, with all 1,168 DFI and rate outputs below 0, worst
``u_lane6/u_write_path.dfi_wrdata[11]`` to ``dfi6_wrdata[11]``, against
+10.7 ps in sign-off with the assumed 237 ps. The README gives it a row of
its own, and the integration notes put the question to the PHY's owner.

What was not done
-----------------

* The top's congestion on this layout (11,393 tracks over the adjusted
  capacity at global route, against 3,246 on the seventh) was not traced; the
  ECO mended its one timing miss.
* QUIET_WINDOW's bound has no bench run, since the RTL is unchanged and the
  bench has no wire delays.
* The bench monitor behind the lo-side reset's hold exception sees the pin
  only; a change of the register that the gate hides is not compared.
