==========================
PURUS-MLP design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and recomputed its budgets, and each finding below is a failing case that
they could show. DR-1 to DR-10 come from the review of the first plan, and
DR-11 to DR-16 from the same review of the revised plan. DR-17 to DR-20 were
found later by the protocol models, against the protocol as first written
(PURUS-MLP specification, section Protocol models), and DR-21 by the lane's
first routing trial. Every fix is in the
PURUS-MLP specification and the PURUS-MLP interface.

The covering column names the testbench run (by its plusargs), the project's
own test or the sign-off item that covers each case. Every testbench run
passes on the RTL (12 of 12), and sign-off's bench check passes 33 of 33
items at the top (``signoff run --only lock,design,bench,coverage,mutants``
at 4d301d3, with coverage at 98.9% of lines and 99.3% of branches and 30 of
30 mutants caught, 17 of 20 in control logic). Of the three control mutants
that this draw left, all in the lanes' event counters, the one in the second
byte of lane 4's ``CRC_ERRORS`` is now caught by ``+test=errors`` (commit
085d151), and the other two cannot be reached by a short run (Bench and
mutants run record). Sign-off's mutant check on the bench of 8dc2927 catches
30 of 30, and 18 of 20 in control logic.
The rate-switch pulse test passes with a shortest lane_clk
phase of 0.417 ns each way, and it fails as intended when given a 200 ps
phase. Both protocol models pass. The lane passes its whole sign-off run on
its routed layout; the top's routed layout has its first whole sign-off run,
whose misses are listed in the README and the pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - One lane at lane_hi with writes offered in every cycle. A freed write
       FIFO entry needs 7.7 to 9.5 ns to come back round the credit loop, but
       four entries are used up in 6.7 ns, so DFI carries only 70 to 87% of one
       half-burst per lane clock. Four entries also fall short at lane_lo.
     - serious
     - Six FIFO entries, the top of the accepted range, which cover the loop
       at both rates. The loop is derived in the specification.
     - ``+test=workload`` with the lane clock's phase moved, ``dfi_rate_pct``
       of 100, and ``+test=lane_lo``
     - pass on the RTL, ``dfi_rate_pct`` 100
   * - DR-2
     - Both lanes of a channel streaming reads at lane_hi in phase. With each
       burst written on its own, each bank is busy on 3 of 5 core cycles and
       reads fit in 2 of 5, which is 0.4 lines a cycle against 0.6 delivered.
       The rings fill and the tag ports close.
     - serious
     - The bank holds a line's first burst in a register and writes the whole
       line in one cycle, so each bank is written on 0.3 of the cycles and 0.7
       are left for reads.
     - ``+test=workload`` with the lanes offset, ``line_rate_pct`` of 100,
       and ``+test=ordering`` for lanes in phase, first at lane_hi and then,
       after every lane has switched, at lane_lo: both lanes of each channel
       start their lines on one lane clock edge and stream reads back to back
       for 900 core cycles with ``lineC_ready`` high, and each channel must
       release one line per two lane clocks, which is 0.6 lines a core cycle
       at lane_hi (``inphase_line_rate_pct``) and 0.444 at lane_lo
       (``inphase_lo_line_rate_pct``), with every ``tagN_ready`` high
       throughout
     - pass on the RTL, ``line_rate_pct`` 100, ``inphase_line_rate_pct``
       100 (540 lines in 900 cycles on every channel) and
       ``inphase_lo_line_rate_pct`` 100 (400 lines in 900 cycles on every
       channel), every burst of both lanes in step and no cycle with a
       ``tagN_ready`` low in either window (``tb/run.sh`` at 8dc2927)
   * - DR-3
     - Idle lanes and three complete lines in one bank, behind a single line
       output register. A second read lands while ``lineC_ready`` is low and
       overwrites the first line. Waiting for each read halves the rate.
     - serious
     - A three-line output buffer per channel. Reads are issued from
       registered state when free entries exceed the reads in flight, and
       ``lineC_ready`` only pops the buffer.
     - ``+test=backpressure`` (every line once and in order), and
       ``+test=workload`` for one line a cycle
     - pass on the RTL, ``line_rate_pct`` 100
   * - DR-4
     - A core reset with six tags outstanding on a lane. The PHY keeps
       returning the six lines, and a tag accepted just after the reset takes
       the first stale line, shifting every later line by one.
     - serious
     - Tags are refused after a core or lane reset until the read bus has been
       quiet for ``QUIET_WINDOW`` lane cycles. A burst with no outstanding tag
       is dropped and counted.
     - ``+test=reset_core``, with a write and a tag offered on every lane in
       the first cycle after the reset and a lane register read refused with
       SLVERR in that cycle
     - pass on the RTL
   * - DR-5
     - A core reset while a lane runs at lane_lo. The rate select, kept in the
       core side, returns to lane_hi and the mux switches undrained while the
       PHY still sends at the lo rate.
     - serious
     - The select sits beside the mux and only the lane reset clears it. A cfg
       reset never changes a lane's rate, and a core reset changes it only when
       a switch in progress flips before the lane side sees its request fall
       (PURUS-MLP interface, section Where requests meet).
     - ``+test=reset_core`` at each rate, ``+test=reset_cfg``
     - pass on the RTL
   * - DR-6
     - The top's shift mode. The lane views carried only lane_hi and lane_lo,
       so every lane scan pin was an unclocked endpoint at the top and the scan
       routes were never timed.
     - serious
     - The lane's view SDC creates lane_hi, lane_lo and scan_clk with
       ``test_mode`` free, so every lane pin has arcs for each clock that can
       reach it.
     - sign-off timing of the top's shift mode at SS and FF, and the scan shift
       simulation through every chain
     - every lane scan pin is timed at the top; shift hold at the routed top
       is not met yet (-68.1 ps at FF in the second top, not repaired there;
       -33.5 ps at FF in the third, on the lanes' DFI inputs alone; open, see
       the pending list)
   * - DR-7
     - Hold into the SRAMs at FF. A register's 40 ps clock-to-output against
       50 ps of hold and 8 ps of uncertainty fails on all 4,512 SRAM inputs at
       equal clock arrival, which would need thousands of buffers.
     - minor
     - The SRAM clock pins hang on a branch 60 to 80 ps ahead of the registers
       that write them. Remaining hold buffers count in the top's size.
     - sign-off hold at FF on the routed top, and the buffer count on SRAM
       input nets in the runs table
     - the branch leads by 85.4 ps after routing in the first routed top and
       by 29.3 ps in the second (70 ps at the clock tree stage, set on placement
       estimates), and lags by 4.4 ps in the third (42 ps ahead at the clock
       tree stage), outside the range (open); hold at every corner in func_hi
       and func_lo passes in all three tops' sign-off runs, SRAM inputs
       included; 22,055 buffers stand in front of the 4,512 SRAM inputs of the
       second top and 22,536 of the third (``scripts/sram_input_buffers.py``
       on the routed netlists, builds of ed278d6 and 62662ab), about five an
       input. The fourth top (release run, 5f4023a) builds the branch as a
       balanced tree, 64 ps ahead at the clock tree stage and 78.4 ps ahead at SS (54.8 ps at FF)
       after routing (``make measure-clocks``); 17,067 buffers stand in front
       of the SRAM inputs, and function hold passes at every corner in its
       sign-off run. The seventh top (release run, cec5024) has the branch
       57.5 ps ahead at SS (38.4 ps at FF) after routing, 2.5 ps short of the
       range (open); 13,605 buffers stand in front of the SRAM inputs, and
       function hold passes at every corner in its sign-off run. The eighth top
       (release run, 083d187) has it 73.0 ps ahead at SS (50.1 ps at FF),
       inside the range; 21,315 buffers stand in front of the SRAM inputs.
       The ninth top (release run, d42a249) has it 72.0 ps ahead at SS
       (50.9 ps at FF), inside the range; 13,767 buffers stand in front of
       the SRAM inputs (``scripts/sram_input_buffers.py`` on the final
       netlist), and function hold passes at every corner in its sign-off
       run
   * - DR-8
     - A lane reset between the two bursts of a line. The first burst held in
       the bank kept real data, and only the second was poisoned.
     - minor
     - A poisoned burst poisons its whole line, including a first burst already
       held in the bank.
     - ``+test=reset_lane``, with the reset placed between the two bursts
     - pass on the RTL
   * - DR-9
     - The write latency was given for the first half-burst only, so a check
       written for two lane cycles fails on every second half.
     - minor
     - Two lane cycles for the first half-burst and three for the second,
       against the limit of five.
     - tests/rate_switch, which measures each latency to the cycle; the
       testbench itself checks only an upper bound on idle writes and lines
     - pass on the RTL (2, 3 and 4 cycles)
   * - DR-10
     - Two syndrome copies drive 136 correctors each, not the fanout stated.
     - minor
     - Four copies of the 10-bit syndrome, 68 correctors each.
     - fanout of the R3 registers in the synthesized lane, and R3 to R4 setup
       slack at SS in func_hi
     - setup passes in the lane's sign-off (worst +20 ps, on a DFI input, not
       on R3 to R4); the fanout itself is not counted
   * - DR-11
     - A rate switch while the top still holds write credits. Writes already
       granted sit in the top's port registers and reach the FIFO after the
       lane has changed its clock.
     - serious
     - The top closes the lane's ports and waits for empty port registers, a
       full credit counter and no tag outstanding before it asks the lane to
       switch.
     - ``+test=rate_switch`` and the rate-switch pulse test (tests/rate_switch)
     - pass on the RTL, shortest phase 0.417 ns
   * - DR-12
     - The PHY is not told of the new rate. The lane changes its clock, and the
       PHY keeps driving and sampling DFI at the old rate.
     - serious
     - ``laneN_rate_lo`` tells the PHY the rate and ``laneN_rate_ack`` confirms
       it. The top reopens the ports only when both match the target.
     - ``+test=protocol`` with a held-back acknowledge, ``+test=rate_switch``
       and tests/rate_switch
     - pass on the RTL
   * - DR-13
     - Both lanes of a channel accept a tag in the same cycle. The order queue
       takes one entry a cycle, so one tag's place in the release order is
       lost or undefined.
     - serious
     - The order queue takes two entries a cycle, and the even lane's tag
       counts as the earlier one.
     - ``+test=ordering``
     - pass on the RTL
   * - DR-14
     - Ordinary Gray pointers at six entries. The wrap from gray(11) to
       gray(0) changes three bits, and a synchronizer sampling during it can
       return a pointer that frees entries never read.
     - serious
     - A cyclic Gray code of twelve states from the middle of the 4-bit
       sequence, gray(2) to gray(13), whose wrap changes one bit.
     - the pointer code test (``tests/gray_code``): every step of both FIFOs'
       pointers, the wrap included, changes one bit over twelve codes
     - pass on the RTL; the step check fails on a plain Gray count, and the
       code count on a ten-state cyclic Gray code (``tests/cases``)
   * - DR-15
     - A lane reset leaves the top's credit counter for the lane at its old
       value, while the lane's FIFO has been flushed, so credits are counted
       twice and the FIFO can overflow.
     - serious
     - ``ctl_link_up`` low forces the top's counter to zero, and the lane grants
       exactly ``FIFO_DEPTH`` credits when the link comes up.
     - ``+test=reset_lane`` in mid-traffic: lanes 2 and 5 together, then
       each lane's reset alone (one of them at lane_lo), with a write and a
       tag offered in the first cycle after each reset and the lane's
       register window read in the first cfg cycle after it
     - pass on the RTL
   * - DR-16
     - A core reset during an AXI4-Lite access to a lane register. The lane's
       response never comes, and the AXI4-Lite bus hangs.
     - serious
     - The cfg block sees the core side's reset state, completes a pending
       lane access with SLVERR and answers lane accesses during the reset with
       SLVERR at once.
     - ``+test=reset_core`` with a lane register access in flight, and
       ``+test=registers``
     - pass on the RTL

   * - DR-17
     - A core reset between the flip of ``rate_select`` and the PHY's
       acknowledgement. The top's switch state is cleared, the link comes
       back, and the PHY returns data at lane_hi to a lane running at lane_lo.
     - serious
     - ``ctl_link_up`` rises only when the PHY's acknowledged rate equals
       ``rate_select`` and the L pipeline is empty.
     - ``+test=protocol``, lanes 0 to 3, with the acknowledgement held back
       and ``core_rst_n`` pulsed in that window
     - pass on the RTL; model passes
   * - DR-18
     - A lane reset inside a read burst, with the PHY still returning the
       read. Pairing halves by counting valid cycles from reset joins halves
       of two bursts and tears every later line.
     - serious
     - Halves pair within each run of consecutive valid cycles, and a lone
       half is dropped without being counted.
     - ``+test=protocol``, every lane, with ``laneN_rst_n`` released between
       the two halves of a read burst (even lanes) or between bursts (odd)
     - pass on the RTL; model passes
   * - DR-19
     - A rate switch requested just after a core reset with reads
       outstanding. The top's counts restart empty, the switch drains at once,
       and the lane flips while the PHY still returns the read.
     - serious
     - The lane flips ``rate_select`` only after its quiet window has passed
       since the last core or lane reset.
     - ``+test=protocol``, lanes 4 to 7, with ``RATE_SWITCH`` written from the
       first cycle allowed after the reset
     - pass on the RTL; model passes
   * - DR-20
     - A lane reset while a write sent under the old credits is still in the
       top's port register. The link comes back and grants ``FIFO_DEPTH``
       credits before the write arrives, so the FIFO must hold one write more
       than it has entries.
     - serious
     - The link stays low at least six core cycles after a lane reset. Writes
       that reach the lane while its link is down are discarded, and tags
       that reach it while the link is down or the quiet window runs come
       back poisoned.
     - ``+test=protocol``, every lane, with an 18 ns lane reset just after a
       write transfer and ``wrN_valid`` held high
     - pass on the RTL; model passes

   * - DR-21
     - The lane_clk delay chain at the very root, after the test mux. In
       shift, scan_clk also passes the chain, so the lane_clk registers sit
       about 220 ps behind core_clk, shift hold misses by 114 ps and its
       repair takes 4,476 buffers and 204 ps of func_hi setup.
     - minor
     - The chain stands between the rate mux's OR and the test mux, so only
       the functional clocks pass it.
     - the lane's sign-off: shift hold at FF
     - pass, +8 ps

The review also found that six FIFO entries and the 100 um bank column
no longer fitted the first outline. The outline estimate was raised to 690 by
198 um, and it is derived again from the first synthesis.
