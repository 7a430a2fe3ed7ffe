# PURUS-MLP

PURUS-MLP is the LPDDR6 metadata and link-protection data path of an SoC memory
controller, built in ASAP7. Eight hardened lanes (`mlp_lane`, one per 12-bit
sub-channel) add a SEC-DED host code and a CRC-8 per half-burst on the write
side, and check, correct and tag read bursts on the way back, each crossing
between its PHY clock and core_clk through Gray-pointer FIFOs. The top
(`mlp_top`) holds the eight lanes, 24 SRAMs that assemble 64-byte lines in two
banks per channel, the port registers and an AXI4-Lite register block. Three
timing modes (func_hi at 1.2 GHz lane clocks, func_lo at 889 MHz, shift) share
one layout.

![The routed top: eight lanes along the south edge, the SRAM bank columns (empty abstracts) and port rows above them](doc/images/mlp_top_routed.png)

The picture shows the routing metals of the top's GDS with the lanes' layout
inside, from the release run's build (commit 5f4023a, `scripts/gds_picture.py`).
The kit has no layout for its fakeram SRAMs, so their places stay empty.

## State

Release run: `make signoff` from a clean checkout of commit 5f4023a on a kept
build folder (run record `runs/2026-12-22-fourth-top-layout.rst`). The commits
after it change documents and run records only.

**`mlp_lane` is signed off**: SIGNOFF PASS, 27 checks, all three modes at
every corner, in the release run; its layout is byte for byte the lane of
commit 0efa552.

**`mlp_top` is not signed off.** Its fourth layout is routed to GDS with
balanced clock branches for the lanes and the SRAMs, and its whole sign-off
run ended SIGNOFF OPEN with 26 checks passed. Function setup and hold are met at every corner
(setup +5.1 ps at SS, hold +4.6 ps at FF; setup missed by 143.9 ps in the third
layout), and every miss that remains stands in `signoff/pending` with its
figure and cause.

The RTL has not changed since RTL freeze (commit 166607f).

**After the release run.** Commits 0b0f508 to 35f25c2 change the top's flow:
branch nets named apart from their buffers, the top's port nets held from the
clock tree on, routed lengths kept on the nets that a lane drives and on the
balanced branches, M8 and M9 straps every 10.8 um with M7 straps over the
lanes, and the lanes' scan_clk lead (run record
`runs/2026-12-22-fifth-and-sixth-top-layouts.rst`). Two layouts were built
with them and neither went through a whole sign-off run, so the table below
still gives the release run's figures, except the row marked for the new grid.
Sign-off's power and ir checks alone on the sixth layout (build of 2a2ae22,
whose grid HEAD keeps) read 1.12% on VDD and 0.79% on VSS, within the 1.2%
share; its slack and electrical checks were not run on that layout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, hold, every mode and corner | 0 ps | +20.3 ps (func_hi, SS), +7.9 ps (FF) | lane sign-off, 5f4023a |
| Lane DRC, LVS, IR drop | 0, pass, 0.8% | 0, pass, 0.45% | lane sign-off, 5f4023a |
| Top DRC, LVS | 0, pass | 0, pass | top sign-off, 5f4023a |
| Top setup, func_hi and func_lo | 0 ps | +5.1 ps at SS | top sign-off, 5f4023a |
| Top hold, func_hi and func_lo | 0 ps | +4.6 ps at FF | top sign-off, 5f4023a |
| Top hold, shift | 0 ps | met at SS, -0.7 ps at TT, -10.0 ps at FF | top sign-off, 5f4023a |
| Top slew | 320 ps | 26 pins over at SS, worst 461 ps | top sign-off, 5f4023a |
| Top IR drop | 1.2% | 1.58% VDD, 1.21% VSS (estimate) | top sign-off, 5f4023a |
| Top IR drop, grid of 9dde223 | 1.2% | 1.12% VDD, 0.79% VSS (estimate) | sign-off power and ir only, sixth layout, 2a2ae22 |
| lane_clk insertion, skew (SS) | 420 ps, 80 ps | 430.0 ps, 7.2 ps | `make measure-clocks`, 5f4023a |
| core_clk insertion, skew (SS, top and lanes) | 590 ps, 100 ps | 634.4 ps (missed), 55.0 ps | `make measure-clocks`, 5f4023a |
| SRAM clock lead on the registers | 60 to 80 ps | 78.4 ps ahead at SS (54.8 ps at FF) | `make measure-clocks`, 5f4023a |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, 5f4023a |
| SLVT share | at most 25% | 0% at both levels | `make measure-layout`, 5f4023a |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 208 to 265 | `make measure-layout`, 5f4023a |
| Scan shift through every chain | pass | 208 chains, longest 285 | `make scan-shift-top`, 62662ab (same placed netlists) |
| Cells (planned 24,000 a lane, 16,000 top) | 48,000, 32,000 | 18,328 and 45,600 synthesized | sign-off size, 5f4023a |
| Placed cells, whole design | 208,000 | 278,195 | run record, 5f4023a |
| Write rate, line rate, in-phase line rate (lane_hi, lane_lo) | 100% | 100%, 100%, 100% and 100% | sign-off bench, 5f4023a |
| Write latency, FIFO to DFI pins | 5 lane cycles | 2 and 3 | `make measure-latency`, 5f4023a |
| Read latency, last half-burst to FIFO | 5 lane cycles | 4 | `make measure-latency`, 5f4023a |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps each way | `make measure-latency`, 5f4023a |
| Coverage, lines and branches | 90%, 90% | top 98.9%, 99.3%; lane 97.8%, 98.5% | top and lane sign-off, 5f4023a |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | top sign-off, 5f4023a |
| No control output unknown after reset | pass | pass, RTL and placed netlists | `make reset-x reset-x-placed`, 62662ab (same placed netlists) |

Timing figures of the top rest on the SRAMs' typical view with a 10% derate,
and are estimates where an SRAM path decides them; so is the top's IR drop,
which rests on estimated SRAM power.

## Open items

- Shift hold misses by 10.0 ps at FF (290 endpoints) and 0.7 ps at TT on the
  lanes' DFI inputs, and is met at SS. No cell fits between a DFI port and its
  lane, and the DFI inputs want the lanes' scan_clk early while the DFI outputs
  want it late. Leads of 247 and 310 ps on later layouts gave -37.1 ps at FF on
  the inputs (sign-off's slack check, fifth layout) and -87.2 ps at FF on the
  outputs (the flow's timing, sixth layout): in the sixth the two classes'
  slacks sum to -28.6 ps at FF, so no lead meets both. The next step is a
  branch for the lanes that shares the registers' scan_clk wire.
- 26 pins over the slew limit at SS (worst 461 ps), on long routed wires
  between repair buffers. A round of slew repair alone on the routed top made
  things worse and was undone.
- Own measurements that fail (`make measure`): core_clk reaches the registers
  at 634.4 ps on average against the 590 ps target, with lane 0 at 665.2 ps and
  lane 7 at 618.2 ps, since the west half of the lanes' balanced branch routed
  longer; and flat timing of both netlists misses function hold by 12.3 ps at
  FF on the AXI4-Lite write data into the register block, which sign-off by
  levels meets.
- IR drop in the release layout: 1.58% on VDD at a meta SRAM by the north edge and 1.21% on VSS over lane 3, against the top's 1.2% share. The grid of 9dde223 meets it on the sixth layout (above), and `signoff/pending` no longer lists it; a whole run on that grid is still to come.
- The DFI ports reach the lanes' pins with no buffer of the top's; sign-off
  counts the lane's pin as logic (a 'tool:' row), and `make measure-ports`
  stands in. Under the same item, `line2_ready` meets a gate with no buffer in
  this layout, a real miss: the setup repair on the global routes hung that
  gate straight on the port's net, beside the port's buffer. Since 7bdc458 the
  port nets are held from the clock tree on, so repair can no longer do that.
- The balanced branches named each buffer's output net after the buffer in the
  release layout, and the finish stage renamed those nets; since 0b0f508 the
  branch code names them apart (not yet through a whole sign-off run).
- The whole design has 278,195 placed cells against the requirements' 208,000,
  most of the excess in 59,576 buffers at the top.
- Two control mutants survive the bench, both in the lanes' 32-bit event
  counters: the saturation flag of lane 4's UNEXPECTED counter acts only after
  2^32 - 1 events, and bit 22 of lane 0's CRC_ERRORS first shows after
  4,259,840 events (at least 3.5 ms of simulated time, minutes a run). The
  byte-1 mutant of lane 4's CRC_ERRORS is caught since commit 085d151.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions (all tool-specific commands live in `tools/`), Verilator,
Yosys, OpenROAD, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make test` | the project's own tests: the top-level bench runs, the rate-switch pulse test and the FIFO pointer-code test (the test command that CI calls) |
| `make place-lane route-lane finish-lane` | the lane from RTL to GDS and its views (LEF, Liberty at three corners) |
| `make place-top cts-top global-route-top route-top finish-top` | the top on the lane's views, to GDS with the lanes inside, through the ECO, and the top's views |
| `make signoff` | both levels to GDS (only the stages whose inputs changed), the lane's sign-off beside the top's flow, the top's sign-off, then `make measure`; wall times in `build/signoff_times.txt` |
| `make measure` | own measurements: flat timing, clock insertion and skew, layout figures, latencies, the ports that reach a lane straight |
| `make handoff` | the hand-off folder `build/handoff/` with GDS, views, netlists, SPEF, constraints and a manifest |
| `make views-commit` | copies the compressed views of both levels to `views/` |
| `make equiv-lane`, `make scan-shift-top`, `make reset-x-placed` | equivalence of the placed lane, scan shift through every chain, known outputs after reset |
| `make model` | both Murphi protocol models (outside CI; needs the Debian package rumur) |
| `bash .ci/run` | the whole CI ("ci: 10 passed, 0 failed" in 12.7 minutes at commit 2a2ae22, on a clean clone with an empty HOME) |

Each stage reruns when its inputs' content changes. `build/` is a link to a
folder under /var/cache, made by hand and never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/design_review.rst`: the review table.
- `doc/release-notes.rst`: notes for release 1.0.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `model/README.rst`: the protocol models.
