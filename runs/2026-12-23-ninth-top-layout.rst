Ninth top layout: output hold read as sign-off reads it
=====================================================

The top's repair stages had been padding every top output for a hold miss
that sign-off does not see. The cause showed while tracing the flow's shift
hold (-69.4 ps after the eighth top's ECO, against +10.7 ps in sign-off); the
flow now reads those checks as sign-off does, and the top was laid out again
from its tree. The
lane and its views did not change.

Cause
-----

The port budgets count from the mean clock arrival of the registers, as a
``-reference_pin`` in the constraints. For an output's hold check the router's
timer takes that pin's late arrival as the required time, and sign-off's
timer takes its early one. The same path, read on the eighth top's
database with FF parasitics and shift constraints in both timers, one corner
loaded:

==============================  =====================  =====================
``dfi2_wrdata[11]``, shift, FF  router                 OpenSTA
==============================  =====================  =====================
reference arrival               511.1 ps (late)        448.1 ps (early)
hold slack                      -31.7 ps               +31.1 ps
==============================  =====================  =====================

The late and early arrivals differ by the on-chip variation derates, about 10%
of the insertion delay. Each repair stage saw every top output short by that
much, so it put hold buffers on them: the eighth top's ECO added 26,743 hold
buffers over its rounds, and sign-off read its 2,048 line data outputs 59 to
156 ps over their shift hold budget at FF. The 1,168 DFI outputs come from
lane pins on held nets, so the flow could not pad them and kept reading shift
hold at about -70 ps.

Fix
---

A script in ``tools/`` (ed2a07e) wraps ``set_output_delay`` and raises each
``-min`` delay against a reference pin by that pin's late minus early arrival
in the scene being read. ``flow/common/corners.tcl`` sources it where a level
names it in ``OUTPUT_HOLD_REFERENCE``, and the top does (83af4a6). With
estimated wires, as in the sessions of every mode, the spread is smaller than
on routed wires (38 against 64 ps at FF), so output hold stays a little
pessimistic there. Output setup is left as the router reads it. The lane's
route stages ran again with the new scripts and gave the same files.

Results
-------

=================================  =====================  =====================
Stage (flow's timer)               eighth top (5d3dced,   ninth top (83af4a6)
                                   cf3a2a1)
=================================  =====================  =====================
tree, shift hold (FF)              -16.8 ps               +10.0 ps
global route, func_hi setup (SS)   -72.5 ps               +15.5 ps
global route, shift hold (FF)      -9.2 ps                +11.0 ps
detailed route, func_hi setup      -134.7 ps              -7.1 ps
ECO of every mode, func_hi setup   -83.9 ps               +23.7 ps
ECO of every mode, shift hold      -69.4 ps               +10.8 ps
ECO, hold buffers added            26,743                 5,573
ECO func_hi session, setup         -4.2 ps                +14.1 ps
top cells placed (final)           130,086                107,292
  of which BUFx*, HB*              70,167, 15,508         51,667, 11,218
sign-off setup (SS)                +4.6 ps                +11.7 ps
sign-off hold (FF)                 +10.7 ps               +10.4 ps
sign-off cell area                 14,914 um2             12,944 um2
buffers before SRAM inputs         21,315                 13,767
=================================  =====================  =====================

The global router reported 3,460 tracks over capacity on 3,353 edges at the
end of its passes (3,524 on the eighth). The top flow took 1,889 s at 8
threads, from the tree to the views, in the trial build. A sign-off trial of this layout (before
the bench went back to twelve runs) passed every layout check: slack 54 of 54
items, setup +11.7 ps at SS (``u_lane0/ctl_rsp_valid`` into channel 0's
response register), hold +10.4 ps at FF (``wr3_data[122]`` in shift), no slew
over the limit, DRC, LVS, IR drop 1.115% and 0.788%; electrical was open only
on the port buffer 'tool:' row (2,336 ports, unchanged).

The ECO's func_hi session, which strips repair buffers from failing setup
paths, found none here, and its rounds took func_hi setup from +23.7 to
+14.1 ps in its own reading, which sees both corners of one mode at once.
It was kept, since the release run could not wait for another layout.

Bench
-----

Sign-off takes at most twelve bench runs, so the three runs added for issue 19
now share the runs ``rate_switch`` and ``reset_lane`` (415d9d5); both still
fail on the RTL of 7d7806f. New checks in the registers and backpressure runs
and a lane-alone core-reset bench catch three lane mutants that had survived
(986f116): in the release run the lane's own bench catches 27 of 30 lane
mutants and 19 of 20 control ones. A bench that preloads the event counters catches the long-counter
mutants on hand-mutated copies but cannot join sign-off's mutant check, which
elaborates a design without inner names, so it runs in ``make test`` only.

Release run
-----------

``make signoff NUM_CORES=8`` from a clean checkout of d42a249 into an empty
build folder, so every stage ran: lane flow 97 s, lane sign-off 1,080 s, top
flow 2,211 s (the lane trial below ran beside it at 4 threads), measurements
492 s (exit 2), top sign-off 3,845 s. The top's routed and ECO figures equal
the trial build's (routed func_hi setup -7.1 ps, ECO +23.7 ps and +14.1 ps,
3,460 tracks over capacity), and the compressed views of both levels came
out byte for byte equal to those committed under ``views/`` (the top's in
6a15e10).

* ``mlp_lane``: SIGNOFF PASS, 28 checks; setup +14.6 ps, hold +10.6 ps, IR
  drop 0.50% and 0.42%, coverage 97.9% and 98.5%, mutants 90% and 95% by its
  own bench. Survivors 1 (the carry into the top byte of the ECC_UNCORRECTABLE
  counter, which acts only after 16,711,680 events), 11
  (``~lo_parked`` stuck at 1) and 28 (the write path's idle term stuck at 1).
* ``mlp_top``: SIGNOFF OPEN, 29 checks passed, electrical open on the port
  buffer 'tool:' row alone (2,336 ports, unchanged with signoff 1.6d); setup
  +11.7 ps at SS, hold +12.2 ps at FF in the function modes and +10.4 ps in
  shift, IR drop 1.11% and 0.79%, cell area 12,944 um2, 107,292 placed cells,
  coverage 98.9% and 99.4%, mutants 30 of 30 and 18 of 20 (survivors 95 and
  101, the long counters).
* Measurements: flat timing, now reading output hold as sign-off does
  (d42a249), passes for the first time: func_hi setup +16.4 ps at SS, hold
  +10.4 ps at FF in every mode (the eighth's release read -4.6 ps and
  -44.4 ps). DFI hold against the requirements' 420 ps at FF stays at
  -145.9 ps (func_hi) and -145.0 ps (func_lo), the one failing measurement;
  after the run it was entered in the pending list under ``measure-dfi``
  (issue 27), where it stands while ``make measure-dfi`` fails.
* The port buffer 'tool:' row was tried once more after the run, with
  ``signoff run --only electrical`` (signoff 1.6d) on this build: 18 of 19
  items passed, port_buffers unchanged at 2,336 ports (671 s).
  lane_clk 438.7 ps, skew 8.2 ps; core_clk 591.6 ps, skew 45.1 ps; SRAM lead
  72.0 ps at SS; 2,352 straight ports, 0 fail; scan shift through 208 chains
  and known outputs after reset pass on this build.

Lane with the correction (trial, not taken)
-------------------------------------------

The lane's route stages were run with ``OUTPUT_HOLD_REFERENCE`` set, in a
build of their own at 4 threads. The lane's outputs were not what its hold
repair padded: the tree stage inserted 1,009 hold buffers against 1,005, all
stages 1,819 against 1,743, and routed setup after repair came out -0.8 ps
against +12.7 ps. The lane's flow was left as it is.

What was not done
-----------------

* The lane still reads output hold the router's way (trial above).
* The ECO's func_hi session was not taken out or changed.
* Three lane mutants and two top mutants survive, with reasons that the
  README gives; the counter-preload bench that catches the long-counter ones
  runs in ``make test`` only.
