# PURUS-MLP

PURUS-MLP is the LPDDR6 metadata and link-protection data path of an SoC memory
controller, built in ASAP7. Eight hardened lanes (`mlp_lane`, one per 12-bit
sub-channel) add a SEC-DED host code and a CRC-8 per half-burst on the write
side, and check, correct and tag read bursts on the way back, each crossing
between its PHY clock and core_clk through Gray-pointer FIFOs. The top
(`mlp_top`) holds the eight lanes, 24 SRAMs that assemble 64-byte lines in two
banks per channel, the port registers and an AXI4-Lite register block. Lines are
released in request order per channel. Three timing modes (func_hi at 1.2 GHz
lane clocks, func_lo at 889 MHz, shift) share one layout.

![The routed top: eight lanes along the south edge, the SRAM bank columns (empty abstracts) and port rows above them](doc/images/mlp_top_routed.png)

The picture shows the routing metals M2 to M7 of the top's GDS, with the lanes'
own layout inside, from the build of commit ed278d6 (drawn by
`scripts/gds_picture.py`, as `make picture-routed-top` does). The kit has no
layout for its fakeram SRAMs, so their places stay empty. The lane alone is in
`doc/images/mlp_lane_routed.png` (build of commit 0efa552).

## State

**`mlp_lane` is signed off** (SIGNOFF PASS, every check, all three modes at
every corner; build of commit 0efa552, run record
`runs/2026-12-21-first-full-pass.rst`, figures in `runs/signoff.csv`). The lane's
flow scripts changed after that build only where the top's settings switch
them on, and its CI run still routes it with 0 violations.

**`mlp_top` is not signed off.** Its second layout (build of commit ed278d6,
run record `runs/2026-12-21-second-top-layout.rst`) is routed to GDS with 0
router violations, and its whole sign-off run ended SIGNOFF FAIL with 21
checks passed, among them drc (0 violations), lvs, equiv, bench, coverage,
mutants, gatesim and routing. slack (shift hold only), electrical and ir miss
as listed below; clocks, sdc, constrained and exceptions were not judged,
because the constraint audit that they share ran past its 60-minute time-out;
levels failed because the lane's passing run lay in another folder than the
one the top's run reads (with it there, levels passes). Its figures are in
`runs/signoff.csv`, and every miss is in `signoff/pending` with its figure
and listed below. Function timing now passes at every corner in both function
modes (worst setup +22.3 ps).

**RTL freeze** is declared at commit 166607f, the last RTL change (known
control outputs after reset in the netlists). From here on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message. None has been made since.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, worst mode and corner | 0 ps | +20 ps (func_hi, SS) | lane sign-off, 0efa552 |
| Lane hold, worst mode and corner | 0 ps | +8 ps (FF) | lane sign-off, 0efa552 |
| Lane DRC, LVS (traced), IR drop | 0, pass, 0.8% | 0, pass, 0.45% | lane sign-off, 0efa552 |
| lane_clk insertion, skew (SS, func_hi / func_lo) | 420 ps, at most 80 ps | 429.9 / 428.0 ps, 7.2 ps | `make measure-clocks`, ed278d6 |
| Lane cells (planned 24,000) | 48,000 | 18,328 synthesized (5,592 registers) | lane sign-off, 0efa552 |
| Lane utilization | 52% at the start | 57.4% routed | `make measure-layout`, ed278d6 |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, ed278d6 |
| SLVT share | at most 25% | 0% at both levels (LVT and RVT only) | `make measure-layout`, ed278d6 |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 208 to 265 | `make measure-layout`, ed278d6 |
| core_clk insertion, skew (SS, every register of the top and the lanes) | 590 ps, at most 100 ps | 600.5 ps mean, 68.3 ps skew (575.5 to 643.8 ps) | `make measure-clocks`, ed278d6 |
| SRAM clock lead on the registers (DR-7) | 60 to 80 ps | 29.3 ps after routing (70 ps at the clock tree stage), open | `make measure-clocks`, ed278d6 |
| cfg_clk against core_clk at their interface registers | balanced | -40.1 ps at SS, -35.0 ps at FF (open) | `make measure-clocks`, ed278d6 |
| Top setup, func_hi and func_lo, every corner | 0 ps | +22.3 ps (top sign-off); flat -22.2 ps on `line0_data[0]`, see open items | top sign-off, `make measure-flat`, ed278d6 |
| Top hold, func_hi and func_lo, every corner (DFI outputs included) | 0 ps | met; flat +10.1 ps at FF | top sign-off, `make measure-flat`, ed278d6 |
| Hold inside each lane, flat at the top (FF) | 0 ps, within 6 ps of the lane alone | +12.3 ps, as the lane alone | `make measure-flat`, ed278d6 |
| Top hold, shift | 0 ps | -53.1 ps at SS, -68.1 ps at FF on 764 endpoints; scan outputs -46.7 ps at FF; flat -93.0 ps at FF (open, not repaired) | top sign-off, `make measure-flat`, ed278d6 |
| Top slew | 320 ps | 44 pins over at SS, worst 409 ps (open) | top sign-off, ed278d6 |
| Top IR drop | 1.2% | 2.81% at the meta SRAMs (open) | top sign-off, ed278d6 |
| Top DRC | 0 | 0 (the deck on 290 of the die's 1,449 windows) | top sign-off, ed278d6 |
| Top cells, lanes excluded (planned 16,000) | 32,000 | 45,632 synthesized (open); 112,810 placed cells with 67,360 buffers | top sign-off, `make measure-layout`, ed278d6 |
| Ports that reach a lane straight: lane's buffer alone behind each | pass | 2,352 ports, 0 fail | `make measure-ports`, ed278d6 |
| Write rate, `bench_dfi_rate_pct` | 100 | 100 | bench, 25c078c |
| Line rate, `bench_line_rate_pct` | 100 | 100 | bench, 25c078c |
| Write latency, FIFO to DFI pins | at most 5 lane cycles | 2 and 3 | `make measure-latency`, ed278d6 |
| Read latency, last half-burst to FIFO | at most 5 lane cycles | 4 | `make measure-latency`, ed278d6 |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps, each way | `make measure-latency`, ed278d6 |
| Coverage, lines / branches | 90% / 90% | lane 97.8 / 98.5%, top 98.9 / 99.3% | sign-off coverage, 0efa552 (lane), ed278d6 (top) |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 26 / 19, top 30 / 17 | sign-off mutants, 0efa552 (lane), ed278d6 (top) |
| No control output unknown after reset (four-state) | pass | pass on the RTL and the placed netlists | `make reset-x reset-x-placed`, 166607f |
| Scan shift through every chain, placed netlists | pass | 208 of 208 chains, longest 285 flops | `make scan-shift-top`, ed278d6 |
| Protocol models | pass | pass (8.0 M and 0.43 M states) | `make model` |

Timing figures of the top rest on the SRAMs' typical view, timed with a 10%
derate, and are estimates where an SRAM path decides them. The top's timing
in sign-off reads the lanes by their Liberty views; `make measure-flat` times
both netlists flat with both levels' SPEF.

## Open items

- Shift misses hold at the top by up to 68.1 ps at FF (764 endpoints) and
  53.1 ps at SS, and scan output hold by 46.7 ps at FF. The top repairs no
  shift hold: its repair, which sees no other mode, put chains of hold
  buffers on func_hi's paths (register bridge, -940 ps in one layout), and
  the ECO's shift session did the same after routing (-401 ps). The worst
  paths are scan_in to the first flop of a top chain, the register bridge's
  cfg_clk to core_clk paths, where cfg_clk's registers see scan_clk 35 to
  40 ps before core_clk's, and the DFI inputs, whose stubs to the lanes take
  no buffer. A repair that keeps func_hi's setup in view (several modes in one
  session) is the next step.
- clocks, sdc, constrained and exceptions were not judged on the top: the
  constraint audit that they share traces each of the 6,785 ports in turn and
  had not ended after its 60-minute time-out. `patience = 3` is now set for
  the next whole run; `make measure-clocks` gave the clock figures above.
- 44 pins are over the 320 ps slew limit at SS (27 at FF), on long routed
  wires between repair buffers. The ECO's rounds that mended them each lost
  setup and were undone.
- IR drop reaches 2.81% at the meta SRAMs by the north edge, against 1.2%.
  Each draws about 2.3 mA through one M6 strap and 5.4 um of an M7 strap to
  the nearest M8 strap; M5 straps every 1.08 um over them changed the drop
  only from 2.96%. The upper grid needs straps over these SRAMs.
- The DFI ports and the PHY rate ports reach the lanes' pins with no buffer
  of the top's, since the lanes abut the PHY. Sign-off reads the lane by its
  abstract and counts its pins as logic (`port_buffers`, a 'tool:' row in
  `signoff/pending`); the own check `make measure-ports` stands in and finds
  the lane's own buffer alone behind each of these 2,352 pins.
- The top's constraints time the DFI ports against a PHY clock 420 ps after
  its pin at SS, 304 ps at TT and 237 ps at FF, scaled as the lane's own DFI
  tree scales; the requirements give only 420 ps. The PHY's figures at the
  typical and fast corners are a question for the PHY's owner.
- core_clk's SRAM branch leads the registers by 29.3 ps after routing, not
  the planned 60 to 80 ps (DR-7); it was set at 70 ps on placement estimates.
  SRAM hold passes in sign-off all the same. cfg_clk's interface registers
  see their clock 40 ps before core_clk's, which the related-clock timing
  covers in the function modes.
- Flat timing reads `line0_data[0]` 22.2 ps short at SS where sign-off meets
  it: flat, the SDC's mean clock arrival for port budgets counts the lanes'
  registers too (600.5 ps against the top's own 621.6 ps).
- The top holds 67,360 buffers, most of them hold buffers on input-port
  paths (every core-side input bit needs about 60 ps at FF, since its budget
  counts from the mean clock arrival with no margin) and on SRAM write paths.
  The top's own cells are 45,632 at synthesis against the planned 16,000 and
  the limits file's stated ceiling of 32,000, mostly inverters after the
  kit's single-output flops and enable multiplexers (`top_cells`).
- The flow runs its own stage scripts in the layout tool, in
  OpenROAD-flow-scripts' stage order and with its variable names, rather than
  through the OpenROAD-flow-scripts Makefile with hooks as the requirements
  describe. Make reruns a stage when an input's date changes, not its content.
- Mutants that survive the bench: the register bridge's take term, the reset
  value of a link synchronizer that is overwritten before the link rises, the
  rate mux's parked-state term at a lane reset within two lo cycles of a flip,
  the write path's idle term, and bits of the 32-bit event counters that need
  over 65,536 events. Both bars pass at both levels.
- In test mode with one clock on every domain, the first read of a lane
  register returns the previous access's answer, because the register bridge
  assumes cfg_clk at half core_clk. The specification promises only shift in
  test mode; the bench reads twice there and counts the late reads.
- Not seen to fail yet: the twelve-code count in the FIFO pointer test.
- CI (`.ci/run`) took 23 minutes on a clean clone with an empty HOME at
  commit ed278d6 and 17 minutes at 1a33def ("ci: 9 passed, 0 failed" both
  times). It does not run the top's whole sign-off, which is run and recorded
  apart.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, Verilator, Yosys, OpenROAD, KLayout's Python module and
the ASAP7 platform of OpenROAD-flow-scripts. All tool commands and options live
in `tools/`.

| Command | What it does |
|---|---|
| `make test` | the project's own tests: the top-level bench runs, the rate-switch pulse test and the FIFO pointer-code test (the test command that CI calls) |
| `make place-lane route-lane finish-lane` | the lane from RTL to GDS and its hand-off views (LEF, Liberty at three corners) |
| `make place-top cts-top global-route-top route-top finish-top` | the top on the finished lane's views, to GDS with the lanes' layout inside (`finish-top` runs the ECO stage, `eco-top`, first) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each with `--record`, then `make measure` |
| `make measure` | own measurements beside sign-off: flat timing, clock insertion and skew, layout figures, latencies, the buffers behind the ports that reach a lane straight |
| `make equiv-lane` | equivalence of the placed lane with its RTL |
| `make scan-shift-lane scan-shift-top reset-x reset-x-placed` | the own scan shift and four-state reset checks (`-selftest` targets show each failing on a bad input) |
| `make model` | both Murphi protocol models (outside CI; needs the Debian package rumur) |
| `bash .ci/run` | the whole CI: own tests, sign-off of the sources with bench, coverage and mutants, the lane to GDS with its floorplan check, scan shift, reset check and equivalence, the top's synthesis and the lane's early sign-off |

`build/` is a link to a folder under /var/cache, made by hand and never
committed; every result rebuilds from committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and derived sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table, DR-1 to DR-21.
- `doc/integration.rst`: integration notes and make targets.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `model/README.rst`: the protocol models.
