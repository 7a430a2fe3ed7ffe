Bench and mutants
=================

The top-level bench was written from the specification by an engineer who did
not write the RTL. Its first ten runs found two RTL faults in the top:

- reset_core: ``lineC_valid`` stayed high one cycle after the port readies had
  fallen in a core reset. The line buffer now leaves reset with the readies.
- reset_lane: a lane reset in the middle of a switch to lane_lo left the lane on
  lane_lo afterwards, because the switch controller held its request through
  the reset. A falling link now ends the switch.

The first draw of sign-off's mutants (RTL of 4c276b6, ten runs) caught 25 of
30 over all modules, one short of the bar, and 14 of 20 in control logic::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Each survivor got a directed test in a new run, limits: a three-bit error
whose syndrome lies beyond the last column, an AXI4-Lite read and write in the
same cycle, address and data apart in both orders, 32 tags with the PHY held,
a lane reset with 32 tags out and stale reads during the poison drain, and
QUIET_WINDOW at 0 and at 0x1100. A second new run, protocol, carries the four
counterexamples of the protocol models. The limits run also found a third
fault: a lane register write cut by a one-edge core reset answered SLVERR but
still landed, since the lane left reset a cycle before the top's request
stages; requests now clear with the port reset.

==========================  ==================  ==================
Mutants                     first draw          now
==========================  ==================  ==================
all modules (bar 26 of 30)  25 of 30            28 of 30
control (bar 14 of 20)      14 of 20            16 of 20
bench runs                  10, 6 s             12, 8 s
==========================  ==================  ==================

The survivors now are the bridge's take term (it only moves a request by one
core cycle to the same cfg edge, which no port shows), the test clock mux's
select (acts only in test mode), three bits of the 32-bit event counters (no
short run reaches them) and the lane-reset clear of ``lane_rate_lo`` on lane 6
(it needs a cycle-exact check at a lane reset taken at lane_lo, not yet
written).

Runs: ``signoff run signoff/mlp_top.toml --only lock,design,bench,mutants`` at
4c276b6 (first) and in CI at 154cb2e (now).

Counter survivors on the frozen RTL
-----------------------------------

The draw on the frozen RTL (30 of 30, 17 of 20 in control, in the sign-off
runs of 4d301d3 and of the third top layout) left three control mutants, all
in ``lane_event_counter``:

- 99, lane 4's ``CRC_ERRORS``: bit 2 of the second byte's adder input
  inverted.
- 101, lane 4's ``UNEXPECTED``: the value that the saturating branch writes
  into an upper byte's ``byte_full`` inverted.
- 95, lane 0's ``CRC_ERRORS``: bit 22 stuck at 0 at the third byte's adder
  input.

We made each by hand in a copy of the lane RTL under ``build/``, switched on
by a plusarg in its one instance, and ran all twelve bench runs on it through
``MLP_TOP_SOURCES``. With no mutant switched on, the copy passes every run.

Mutant 99 turns the second byte's first carry into 5 instead of 1, but the
next carry into 2, which is right again, and so on: the counter reads wrong
only while its second byte is odd (256 to 511 events, 768 to 1023). The bench
compares every counter exactly against the reference model, but it read them
at the wrong moments. The errors run left ``CRC_ERRORS`` at 109 to 150 (lane
4 at 109) and never past 256, and the limits run, which does take it past
256, read it after 512. The errors run now reads every lane's four counters
while their second byte holds 1. It clears ``CRC_ERRORS`` and sends 150
bursts with both CRC fields wrong and no tag, so that the counter stands at
exactly 300, and it fails if the stimulus leaves any of those counters
outside 256 to 511 (seen to fail with 600 single-bit bursts in place of 300).
The mutated copy now fails::

    lane 4 CRC_ERRORS (200): read 0000052c, expected 0000012c under mask ffffffff

Lane 4's ``UNEXPECTED`` does pass 256 in the errors run (602) and is compared
exactly. Of the readings of mutant 101, an inverted ``saturate`` select or an
inverted next value of ``byte_full`` fails the errors run at once (read
ffff0056, expected 0000025a). The survivor is therefore the constant, which
only acts once the counter has saturated at 2^32 - 1 events, and a counter
clears only to zero, so no short run reaches it.

Mutant 95 first shows when the third byte carries from 0x40, after 4,259,840
events. A lane counts at most two CRC errors per burst of two lane clocks, so
that is at least 3.5 ms of simulated time at lane_hi. The bench simulates about 4
to 9 us a second, so one such run would take seven to fifteen minutes against
the 40 seconds that sign-off allows for all runs together.

==============  =======================  ==========================================
Mutant          bench of 2e95fbf         bench of 8dc2927
==============  =======================  ==========================================
99              passes all 12 runs       errors fails (0000052c, expected 0000012c)
101             passes all 12 runs       passes all 12 runs (needs 2^32 events)
95              passes all 12 runs       passes all 12 runs (needs 4,259,840 events)
==============  =======================  ==========================================

The bench still passes every run on the RTL (``tb/run.sh`` at 8dc2927, 12 of
12 in 17 s). Sign-off's own draw agrees (``signoff run signoff/mlp_top.toml
--only lock,design,bench,mutants`` at 8dc2927, bench 33 of 33)::

    PASS  mutants      2 of 2 items passed, 819 s
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

It catches mutant 99 in ``test=errors,seed=7`` and names 95 and 101 as the
two survivors. All 30 mutants of the draw over all modules are caught.

Request valid held through a core reset (issue 30)
--------------------------------------------------

The lane's request registers for write, address and data take no reset, so
through a core reset they hold the last request that passed the channel, and
only the reset of ``request_valid`` in ``lane_registers`` (line 55) keeps the
lane from acting on it afterwards. A replayed write changes only
``QUIET_WINDOW``.

``+test=reset_core`` ends with a core reset right after such a write: it
writes each lane's ``QUIET_WINDOW`` (0x120 to 0x127) and reads it back,
writes 0x140 to lane 7's last, which passes every channel's request stage,
holds the core reset for 16 cycles, waits for the links and reads every
lane's ``QUIET_WINDOW``, expecting 256. With ``request_valid`` reset to 1
instead, made by hand in a copy of the lane RTL under ``build/``, ``tb/run.sh
reset_core`` run on the copy through ``MLP_TOP_SOURCES`` fails on all eight
lanes; lane 0's line::

    lane 0 QUIET_WINDOW after a core reset that followed a write to it (110): read 00000140, expected 00000100 under mask ffffffff

On the RTL the run passes (``tb/run.sh reset_core`` at 9e4cde8, 3,910 core
cycles), and so does sign-off's check of the bench, coverage and mutants in
CI at 9e4cde8 (``signoff run signoff/mlp_top.toml --only
lock,design,bench,mutants,coverage``: bench 33 of 33, mutants 30 of 30 and 18
of 20 in control, survivors 95 and 101 as before). The RTL is unchanged.

``make signoff NUM_CORES=8`` from a clean clone of 9e4cde8 into an empty
build folder ran every stage and both sign-offs with this bench (lane
flow 85 s, lane sign-off 1,159 s, top flow 2,155 s, measurements 473 s, top
sign-off 3,643 s):

* ``mlp_lane``: SIGNOFF PASS, 27 checks passed; bench 18 of 18, gatesim 24 of
  24 on the synthesized and final netlists; setup +14.6 ps, hold +10.6 ps.
* ``mlp_top``: SIGNOFF OPEN, 28 checks passed, electrical open on the port
  buffer 'tool:' row alone (2,336 ports); bench 33 of 33, gatesim 24 of 24,
  mutants 2 of 2 items; setup +11.7 ps, hold +10.4 ps, 12,944 um2 of cells.
* Measurements: exit 2 on DFI hold against 420 ps alone, -145.9 ps
  (func_hi) and -145.0 ps (func_lo), as in the release run.

The lock check had no locked limits to compare in that clone, so it stood
not applicable at both levels (the release run counted it as passed, hence
28 and 29 checks there); ``signoff lock`` on this checkout passes, with 0 of
2 locked files missing or changed. Every other figure equals the release
run's.
