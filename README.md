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
own layout inside, from the build of commit 0efa552 (`make picture-routed-top`,
drawn by `scripts/gds_picture.py`). The kit has no layout for its fakeram SRAMs,
so their places stay empty. The lane alone is in `doc/images/mlp_lane_routed.png`.

## State

**`mlp_lane` is signed off** (SIGNOFF PASS, every check, all three modes at
every corner; build of commit 0efa552, run record
`runs/2026-12-21-first-full-pass.rst`, figures in `runs/signoff.csv`).

**`mlp_top` is not signed off.** It is routed to GDS with 0 router violations.
Its first whole sign-off run had reported every check but drc, clocks,
electrical, mutants and the constraint checks when this commit landed, and
those items had not ended (its drc alone runs well over an hour);
its figures are therefore not in `runs/signoff.csv` yet. Every miss it had
reported is in `signoff/pending` with its figure and listed below.

**RTL freeze** is declared at commit 166607f, the last RTL change (known
control outputs after reset in the netlists). From here on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, worst mode and corner | 0 ps | +20 ps (func_hi, SS) | lane sign-off, 0efa552 |
| Lane hold, worst mode and corner | 0 ps | +8 ps (FF) | lane sign-off, 0efa552 |
| Lane DRC, LVS (traced), IR drop | 0, pass, 0.8% | 0, pass, 0.45% | lane sign-off, 0efa552 |
| lane_clk insertion, skew (SS, func_hi / func_lo) | 420 ps, at most 80 ps | 428.9 / 426.9 ps, 7.2 ps | flow report, 0efa552 |
| Lane cells (planned 24,000) | 48,000 | 18,328 synthesized (5,592 registers) | lane sign-off, 0efa552 |
| Lane utilization | 52% at the start | 57.4% routed | `make measure-layout`, 0efa552 |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, 0efa552 |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make measure-layout`, 0efa552 |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 208 to 265 | `make measure-layout`, 0efa552 |
| core_clk insertion, skew (SS, every register of the top and the lanes) | 590 ps, at most 100 ps | 579.9 ps mean; lanes 562.5 to 583.6 ps, top up to 613.8 ps; 127.3 ps skew as measured, SRAM pins included (open) | `make measure-clocks`, 0efa552 |
| SRAM clock lead on the registers (DR-7) | 60 to 80 ps | 85.4 ps after routing (70 ps at the clock tree stage), open | `make measure-clocks`, 0efa552 |
| cfg_clk against core_clk at their interface registers | balanced | -2.0 ps | `make measure-clocks`, 0efa552 |
| Top setup, func_hi and func_lo (SS) | 0 ps | -58.5 ps on 63 endpoints (open); flat -47.7 ps | top sign-off, `make measure-flat`, 0efa552 |
| Top DFI output hold, func (FF) | 0 ps | -141 ps on 1,168 outputs (open) | top sign-off, 0efa552 |
| Hold inside each lane, flat at the top (FF) | 0 ps, within 6 ps of the lane alone | +12.3 ps, as the lane alone | `make measure-flat`, 0efa552 |
| Top hold, shift | 0 ps | -267 ps at SS, -164 ps at FF (open, not repaired) | top sign-off, 0efa552 |
| Top DRC | 0 | 0 router violations; sign-off's drc had not ended (open) | flow report, 0efa552 |
| Top cells, lanes excluded (planned 16,000) | 32,000 | 45,632 synthesized (open) | top sign-off, 0efa552 |
| Write rate, `bench_dfi_rate_pct` | 100 | 100 | bench, 25c078c |
| Line rate, `bench_line_rate_pct` | 100 | 100 | bench, 25c078c |
| Write latency, FIFO to DFI pins | at most 5 lane cycles | 2 and 3 | tests/rate_switch |
| Read latency, last half-burst to FIFO | at most 5 lane cycles | 4 | tests/rate_switch |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps, each way | tests/rate_switch |
| Coverage, lines / branches | 90% / 90% | lane 97.8 / 98.5%, top 98.9 / 99.3% | sign-off coverage, 25c078c |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | lane 26 / 19, top 29 / 17 | sign-off mutants, 25c078c |
| No control output unknown after reset (four-state) | pass | pass on the RTL and the placed netlists | `make reset-x reset-x-placed`, 166607f |
| Scan shift through every chain, placed netlists | pass | 208 of 208 chains, longest 285 flops | `make scan-shift-top`, 0efa552 |
| Protocol models | pass | pass (8.0 M and 0.43 M states) | `make model` |

Timing figures of the top rest on the SRAMs' typical view, timed with a 10%
derate, and are estimates where an SRAM path decides them.

## Open items

- The top misses setup by 58.5 ps at SS on 63 endpoints in func_hi and
  func_lo (`line1_ready` and the lanes' `rd_data` into the line buffers and
  SRAM columns run through long buffered wires). The first routed top has had
  no ECO stage yet.
- The top's DFI outputs miss hold by 141 ps at FF, and 266 DFI inputs miss
  setup by 1.8 ps at FF. The top's DFI budgets count from a virtual lane clock
  with the PHY's 420 ps latency at every corner, while the lane's own tree is
  about 240 ps at FF. The constraint's PHY latency has to follow the corner
  before hold buffers can go there, since at SS the DFI outputs keep only
  34 ps of setup. Until then, the lanes' views carry the real tree at each
  corner and flat timing agrees with sign-off (-140.3 ps).
- Shift misses hold at the top by up to 267 ps (SS). Shift hold is not
  repaired there, since its repair put buffers on func_hi's paths, and after
  routing the top's registers see scan_clk at 1,159 ps against 825 to 838 ps
  in the lanes (own measurement at SS). The scan_clk tree needs its own
  balance at every corner.
- core_clk skew over every register reads 127.3 ps in our own measurement,
  but that figure counts the 24 SRAM clock pins among the registers; the
  lanes' registers span 562.5 to 583.6 ps and the top's reach 613.8 ps. The
  SRAM branch leads the registers by 85.4 ps after routing, over the planned
  60 to 80 ps (DR-7).

- The top's hold repair left about 80,000 buffers in its netlist: every
  core-side input bit needs about 60 ps at FF, since its budget counts from
  the mean clock arrival with no margin, and the SRAM write paths take more.
  The top's own cells are 45,632 at synthesis against the planned 16,000 and
  the limits file's stated ceiling of 32,000, mostly inverters after the kit's
  single-output flops and enable multiplexers (`top_cells`).
- Shift hold is not repaired at the top: its repair put buffers on func_hi's
  paths, because the top's and the lanes' scan trees part at FF. The scan_clk
  tree needs its own balance at every corner first.
- The flow runs its own stage scripts in the layout tool, in OpenROAD-flow-
  scripts' stage order and with its variable names, rather than through the
  OpenROAD-flow-scripts Makefile with hooks as the requirements describe.
  Make reruns a stage when an input's date changes, not its content.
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
- CI (`.ci/run`) took 20 minutes on a clean clone with an empty HOME at commit
  0efa552. It no longer runs the top's early sign-off; the top's whole
  sign-off is run and recorded apart.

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
| `make place-top route-top finish-top` | the top on the finished lane's views, to GDS with the lanes' layout inside |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each with `--record`, then `make measure` |
| `make measure` | own measurements beside sign-off: flat timing, clock insertion and skew, layout figures, latencies |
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
