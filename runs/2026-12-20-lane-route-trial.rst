Lane clock tree and routing, first trial
========================================

The placed lane of commit 7e0e156 was taken through the clock tree, repair,
global route and detailed route (``make route-lane``, 8 threads, 2.7 minutes).
Setup is at SS and hold at FF, each mode in a session of its own; insertion and
skew are our own measurement at SS over every register clock pin, the mean of
the early and late arrivals, with no allowance for variation.

===============  ===============  =====  ========  ==============  ==============  ===============  ========  ===
Stage            lane_clk (ps)    skew   core_clk  func_hi s / h   func_lo s / h   shift s / h      overflow  DRC
===============  ===============  =====  ========  ==============  ==============  ===============  ========  ===
clock tree       434.0 / 436.1    3.9    170.7     +1.9 / +10.1    +82.7 / +10.1   +768.6 / +10.4   --        --
global route     436.9 / 439.5    6.9    176.5     -73.4 / +10.4   +89.0 / +10.4   +769.8 / +10.4   0         --
detailed route   421.6 / 423.3    5.8    162.6     +0.1 / +10.3    +90.1 / +10.3   +770.2 / +2.6    --        0
===============  ===============  =====  ========  ==============  ==============  ===============  ========  ===

The lane_clk column gives the insertion in func_hi and func_lo, core_clk the
lane's own core-side insertion, and the slack columns setup and hold in ps.

The delay chain (twelve BUFx2) first stood after the test mux, at the very
root. scan_clk then went through it too, the lane_clk registers sat about
220 ps behind core_clk in shift, and shift hold came out at -114 ps; repairing
that took 4,476 hold buffers and cost func_hi 204 ps of setup. The chain now
stands between the rate mux's OR and the test mux, so the functional modes see
the same insertion and shift needed only 56 buffers.

The -73 ps at global route came from two scan links that run from lane_lo mux
control registers into lane_clk registers' scan inputs; hold repair in func_lo
and shift put about 20 buffers on each, which breaks func_hi's 833 ps crossing
bound. A setup repair after routing brought func_hi back to +0.1 ps, with no
margin. The stitch should keep the mux control registers out of the lane_clk
chains. func_hi hold repair after the tree inserted 1,118 buffers, mostly on
input-port paths whose -min 0 budget leaves no hold margin once the tree is
built; 1,395 hold buffers stand in the routed lane.

Not run: sign-off on the routed lane, the typical corner, fill, SPEF, GDS, the
scan shift and equivalence on the new netlist. The DRC count is the router's
own fresh check. The fast RVT XOR2 and XNOR2 cells warn of arcs the timer
passes by (STA-1122), so FF hold on them may be optimistic, and 464 outputs
warn that their -min delay lies over the -max once the tree is built
(STA-3438). The specification's clock mux section should take the chain's
place as built.
