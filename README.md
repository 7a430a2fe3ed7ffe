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

![The placed top: eight lanes on the south edge, a bank column of three SRAMs above each lane, port rows on the north edge](doc/images/mlp_top_placed.png)

The picture is the placed top of run `runs/2026-12-20-top-placement.rst`
(commit 7e0e156), drawn by `scripts/layout_picture.py` from the placed DEF.

## State

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed at full size at the requirements' clocks. A first trial
has taken the lane through its clock trees and detailed routing
(`runs/2026-12-20-lane-route-trial.rst`); the top's clock tree and routing, GDS
and the whole sign-off run are the next work.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane placed setup, func_hi, SS | 0 ps (within 5% at placement) | +44.3 ps | lane placement, 7e0e156 |
| Lane placed setup, func_lo, SS | 0 ps | +44.3 ps | lane placement, 7e0e156 |
| Lane placed setup, shift, SS | 0 ps | +769.1 ps | lane placement, 7e0e156 |
| Top placed setup, register to register, func_hi and func_lo | 0 ps | +17.9 ps | top placement, 7e0e156 |
| Top DFI pass-through, func_hi / func_lo | 0 ps | -393 / -300 ps (open, see below) | top placement, 7e0e156 |
| Top placed setup, shift | 0 ps | +244.9 ps | top placement, 7e0e156 |
| Lane cells (planned 24,000) | 48,000 | 18,336 (5,592 registers) | lane placement, 7e0e156 |
| Top cells, lanes excluded (planned 16,000) | 32,000 | 44,821 (12,617 registers), open | top placement, 7e0e156 |
| Lane starting utilization | 52% | 52.2% (54.7% placed) | lane placement, 7e0e156 |
| Lane channels | at most 12 um | 10.152 um | top placement, 7e0e156 |
| Scan chains | at most 300 flops, within a partition | lane 20 chains of 273 to 287 flops, top 48 of 208 to 265 | both placements, 7e0e156 |
| Write rate, `bench_dfi_rate_pct` | 100 | 100 | bench workload, fa10ce0 |
| Line rate, `bench_line_rate_pct` | 100 | 100 | bench workload, fa10ce0 |
| Write latency, FIFO to DFI pins | at most 5 lane cycles | 2 and 3 | tests/rate_switch |
| Read latency, last half-burst to FIFO | at most 5 lane cycles | 4 | tests/rate_switch |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps, each way | tests/rate_switch |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | sign-off mutants in CI, fa10ce0 |
| Lane routed (trial): lane_clk insertion, skew at SS | 420 ps, at most 80 ps | 421.6 / 423.3 ps (func_hi / func_lo), 5.8 ps | lane route trial, 29be0ab |
| Lane routed (trial): setup SS / hold FF, worst mode | 0 ps | +0.1 ps (func_hi) / +2.6 ps (shift), 0 router violations | lane route trial, 29be0ab |
| Protocol models | pass | pass (8.0 M and 0.43 M states) | make model |
| Scan shift through every chain, placed netlists | pass | lane 20 of 20, top 208 of 208 | make scan-shift-lane scan-shift-top, 2be899f |
| No control output unknown after reset (four-state) | pass | RTL pass, placed netlists fail (open) | make reset-x reset-x-placed, 2be899f |

Figures at placement use estimated wires and ideal clocks; the SRAMs have only a
typical view, timed with a 10% derate, so every figure that rests on them is an
estimate.

## Open items

- The top's clock tree and routing, GDS, the lane's views after its clock
  tree, the whole sign-off run of both levels, flat timing, hold at the top
  (DR-7's early SRAM branch is planned, not built) and coverage in CI are not
  done yet. They are the next work. The lane's routing trial has not been
  judged by sign-off; its func_hi setup margin is +0.1 ps, because two scan
  links from the rate mux's control registers into lane_clk chains take hold
  buffers in func_lo and shift.
- The top's DFI pass-through wires read -393 ps (func_hi) and -300 ps
  (func_lo) at placement, because the top counts them from the lane tree's
  planned 420 ps insertion while the lane's placed view still has ideal clocks
  (`signoff/pending`, row `top_dfi_placed_slack`).
- The top's own logic is 44,821 cells at synthesis against the planned 16,000
  and the limits file's stated ceiling of 32,000. About 11,000 are inverters
  after the kit's single-output flops and about 20,000 are enable multiplexers,
  since synthesis infers no clock gates yet (`top_cells`).
- The flow runs its own stage scripts in the layout tool, in OpenROAD-flow-
  scripts' stage order and with its variable names, rather than through the
  OpenROAD-flow-scripts Makefile with hooks as the requirements describe.
  Make reruns a stage when an input's date changes, not its content.
- Mutants that survive the bench: the register bridge's take term (it only
  moves a request by one core cycle to the same cfg edge), the test clock
  mux's select (acts only in test mode), three bits of the 32-bit event
  counters (no short run reaches them) and the lane-reset clear of
  `lane_rate_lo` on lane 6 (needs a cycle-exact check at a lane reset at
  lane_lo). Both bars pass.
- The four-state reset check fails on the placed netlists: the lane's reset
  handshake reads an unknown echo until the lane clock starts, and the
  order queue's head bank has no reset (`reset_x_placed`).
- Not seen to fail yet: the twelve-code count in the FIFO pointer test, and
  whether the bench's 300-CRC-error phase catches the counter's byte-1
  mutant.
- CI takes about 25 minutes against the 20-minute aim, most of it the top's
  early sign-off (about 21 minutes, run beside the mutants).

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, Verilator, Yosys, OpenROAD, KLayout's Python module and
the ASAP7 platform of OpenROAD-flow-scripts. All tool commands and options live
in `tools/`.

| Command | What it does |
|---|---|
| `make test` | the project's own tests: the top-level bench runs, the rate-switch pulse test and the FIFO pointer-code test (the test command that CI calls) |
| `make scan-shift-lane scan-shift-top reset-x` | the own scan shift and four-state reset checks (`-selftest` targets show each failing on a bad input) |
| `make model` | both Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make synth-lane place-lane abstract-lane` | the lane through global placement, and its LEF and timing views |
| `make equiv-lane` | equivalence of the placed lane with its RTL |
| `make cts-lane global-route-lane route-lane` | the lane's clock trees, repair and routing (first trial) |
| `make synth-top place-top` | the top through global placement on the lane's views |
| `bash .ci/run` | the whole CI: own tests, sign-off of the sources, bench and mutants, the lane's flow with equivalence, early sign-off of both levels |

`build/` is a link to a folder under /var/cache, made by hand and never
committed; every result rebuilds from committed files.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and derived sizes and margins.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review table, DR-1 to DR-21.
- `doc/integration.rst`: integration notes and make targets.
- `runs/`: the run table and a record of each run that decided something.
- `model/README.rst`: the protocol models.
