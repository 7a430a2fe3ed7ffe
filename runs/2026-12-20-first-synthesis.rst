First synthesis of both levels
==============================

We synthesized both levels at the slow corner with the requirements' clocks
(lane_hi 833 ps for the lane's lane_clk side, core_clk 1,000 ps, cfg_clk
2,000 ps), with every register kept under its RTL name and polarity so that
equivalence pairs them by name. The lane is a black box at the top.

============================  ============  ===============
Figure                        mlp_lane      mlp_top (own)
============================  ============  ===============
cells, planned                24,000        16,000
cells, first synthesis        18,175        43,597
cells, after the model fixes  17,299        44,233
registers                     5,553         12,476
cell area (um2)               2,943         31,310
============================  ============  ===============

The lane is well under its plan, so ``FIFO_DEPTH`` stays at 6, the top of the
accepted range, which the write credit loop needs at lane_hi (the
specification, section Crossing FIFOs). Six entries cost 3,230 flops in the two
FIFOs; four would save about 1,080 flops and lose 30% of the write rate.

The top is 2.8 times its plan. About 11,000 of its cells are inverters after
flops: the kit's scan flops and their plain twins have only an inverted output,
and the registers keep their polarity. About 20,000 more are the multiplexers of
register enables (line buffers, holding registers, port registers), since the
synthesis ran without clock gating. Both are open (README, Open items); we did
not cut function to reach the count.

Run: synthesis of commit 4c276b6 (``make synth-lane synth-top``); excerpts in
``tools/logs/synth_lane.txt`` and ``tools/logs/synth_top.txt``.
