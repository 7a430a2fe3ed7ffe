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
written). The bench's phase of over 300 CRC errors per lane was not confirmed
to catch the byte-1 mutant of the CRC counter.

Runs: ``signoff run signoff/mlp_top.toml --only lock,design,bench,mutants`` at
4c276b6 (first) and in CI at 154cb2e (now).
