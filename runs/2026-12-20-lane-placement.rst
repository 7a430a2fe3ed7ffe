Lane placement at the slow corner
=================================

The lane was synthesized, floorplanned (74.088 by 92.34 um, 52% starting
utilization, DFI band fenced under the south pins, clock mux at its centre),
swapped to scan flops, placed and stitched into 20 chains, then timed in each
mode at the slow corner with placement parasitics, 5% derates and the locked
uncertainties. Clocks are ideal until the tree is built.

The first placement missed func_hi by 17 ps on 18 endpoints::

    u_quiet_window.quiet_count[2] -> u_quiet_window.quiet_count[0]   -15.7 ps  19 cells
    u_read_fifo.storage[0][237]   -> scan_out[18]                    -17.4 ps

The quiet-window counter was a 16-bit increment with its saturation and compare
in one cycle. We split it into two registered 8-bit halves, registered the read
CRC difference in R2, gave the write CRC eight half-select copies, moved the
error counters to bytes with registered carries, and gave ``lane_rate_lo`` its
own register at the DFI band. The scan-out paths were held to the core-side
budget in function, where the chains are idle; they are now bounded like the
resets, to one scan_clk period, and shift times them against scan_clk.

===============================  ===========  ===========
func_hi, slow corner             before       after
===============================  ===========  ===========
WNS, all endpoints               -17.4 ps     +44.3 ps
WNS, register to register        -15.7 ps     +60.9 ps
failing endpoints                18           0
func_lo WNS                      +60.1 ps     +44.3 ps
shift WNS                        +749.6 ps    +769.1 ps
synthesized cells                17,299       18,336
registers                        5,553        5,592
placed utilization               55%          55%
===============================  ===========  ===========

The placed netlist is proved equal to the RTL with scan_en held at 0 and x in
the RTL taken as free (the equivalence stage), and the lane's early sign-off
passes (constrained 26 of 26, exceptions 3 of 3, sdc 32 of 32). Hold, the clock
tree and routing were not run.

Runs: ``make place-lane`` at commits 4c276b6 (before) and 33acbce (after),
reports in ``build/mlp_lane/reports/``.
