Top placement at the slow corner
================================

The top was synthesized with the lanes as black boxes, floorplanned at 684.504
by 208.44 um (3.28 to 1) with the eight lanes on the south edge at 10.152 um
channels and a column of three SRAMs above each lane, swapped to scan flops,
placed on one thread (four threads did not repeat) and stitched into 48
chains. It was timed in each mode at the slow corner on the lane's placed
slow-corner view, with estimated wires and ideal clocks.

The first placement had three kinds of miss in func_hi::

    scan_in[134] -> u_lane6/scan_in[14]                 -1,890 ps  scan route held to a core_clk budget
    dfi0_rddata_valid -> u_lane0/dfi_rddata_valid         -312 ps  DFI pass-through
    u_chan1.bus_rsp_valid -> u_ctl_bridge.rsp_rdata[19]    -97 ps  register bus, with the block fenced
    u_chan3.lane_ctl_req_addr -> u_lane7/ctl_req_addr     -179 ps  register bus, with the block fenced

The scan ports were held to the functional budgets, although scan_en is 0 in
function. They are now bounded like the resets, to one scan_clk period, and
shift times them against scan_clk. The register bus was one cycle from the
north-west corner to lane 7, about 650 um. It now moves one channel a cycle in
each direction, and each channel keeps its own reset copy. A second placement
with the fence missed by 284 ps on one path, from channel 0's reset copy to a
rate-command forwarding register placed towards channel 1 through six slew
buffers; those forwarding stages no longer take a reset.

===========================================  ============  ===========
func_hi, slow corner                         first         now
===========================================  ============  ===========
register to register, block fenced           -417 ps       +17.9 ps
register to register, block free             +36.9 ps
scan ports in function                       -1,890 ps     bounded, met
DFI pass-through                             -312 ps       -393 ps
shift WNS                                    +243.6 ps     +244.9 ps
synthesized cells, lanes excluded            44,233        44,821
registers                                    12,476        12,617
placed cells with buffers, no taps           77,428        80,197
===========================================  ============  ===========

The DFI pass-through paths are a wire from the pin to the lane's pin, and they
are not yet judged fairly. The top's DFI budget counts from a virtual lane clock
that carries the lane tree's planned 420 ps insertion, while the lane's placed
view still has ideal clocks, so the capture in the view is 420 ps early. The
slack should read about 420 ps better once the lane's views are written after
its clock tree; until then the DFI figure at the top stays open.

The top's own cells are 2.7 times the plan (see the first synthesis record).
Placement added about 24,500 timing buffers and 6,400 port buffers on the long
east-west wires. Standard cells fill 17% of the free core, since the outline is
set by the lanes and the SRAM columns. Hold, the clock trees and routing were
not run. The top's early sign-off on its synthesized netlist passes
(constrained 26 of 26, exceptions 3 of 3, sdc 47 of 47) and took 21.5 minutes.

Runs: ``make place-top`` at commits 4c276b6 (first) and 7e0e156 (now),
reports in ``build/mlp_top/reports/``.
