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
inside, from the build of commit 62662ab (`scripts/gds_picture.py`). The kit
has no layout for its fakeram SRAMs, so their places stay empty.

## State

**`mlp_lane` is signed off**: SIGNOFF PASS, 27 checks, all three modes at
every corner, on the build of commit 62662ab, whose lane is byte for byte the
lane of commit 0efa552.

**`mlp_top` is not signed off.** Its third layout (build of commit 62662ab,
run record `runs/2026-12-21-third-top-layout.rst`) is routed to GDS, and its
whole sign-off run ended SIGNOFF OPEN with 27 checks passed, among them drc,
lvs, equiv, clocks, sdc, constrained, exceptions, levels, gatesim, coverage
and mutants. It is open on slack, electrical and ir, each miss in
`signoff/pending` with its figure and cause: function setup (-143.9 ps, a lane
clock made late by routing), shift hold on the DFI inputs (-33.5 ps at FF),
slew on 37 pins, the DFI ports' missing top buffers (a 'tool:' row) and IR
drop (1.58% against the top's 1.2% share).

The RTL has not changed since RTL freeze (commit 166607f).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, hold, every mode and corner | 0 ps | +20 ps (func_hi, SS), +8 ps (FF) | lane sign-off, 62662ab |
| Lane DRC, LVS, IR drop | 0, pass, 0.8% | 0, pass, 0.45% | lane sign-off, 62662ab |
| Top DRC, LVS | 0, pass | 0, pass | top sign-off, 62662ab |
| lane_clk insertion, skew (SS) | 420 ps, 80 ps | 429.9 ps, 7.2 ps | `make measure-clocks`, 62662ab |
| core_clk insertion, skew (SS, top and lanes) | 590 ps, 100 ps | 619.4 ps, 64.7 ps | `make measure-clocks`, 62662ab |
| SRAM clock lead on the registers | 60 to 80 ps | 4.4 ps behind (missed) | `make measure-clocks`, 62662ab |
| Top setup, func_hi and func_lo | 0 ps | -143.9 ps at SS, 70 endpoints | top sign-off, 62662ab |
| Top hold, func_hi and func_lo | 0 ps | met at every corner | top sign-off, 62662ab |
| Top hold, shift | 0 ps | -14.3 ps SS, -26.5 ps TT, -33.5 ps FF | top sign-off, 62662ab |
| Top slew | 320 ps | 37 pins over at SS, worst 618 ps | top sign-off, 62662ab |
| Top IR drop | 1.2% | 1.58% VDD, 1.21% VSS | top sign-off, 62662ab |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, 62662ab |
| SLVT share | at most 25% | 0% at both levels | `make measure-layout`, 62662ab |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 208 to 265 | `make measure-layout`, 62662ab |
| Scan shift through every chain | pass | 208 chains, longest 285 | `make scan-shift-top`, 62662ab |
| Cells (planned 24,000 a lane, 16,000 top) | 48,000, 32,000 | 18,328 and 45,600 synthesized | sign-off size, 62662ab |
| Placed cells, whole design | 208,000 | 285,039 | run record, 62662ab |
| Write rate, line rate | 100%, 100% | 100%, 100% | sign-off bench, 62662ab |
| Write latency, FIFO to DFI pins | 5 lane cycles | 2 and 3 | `make measure-latency`, 62662ab |
| Read latency, last half-burst to FIFO | 5 lane cycles | 4 | `make measure-latency`, 62662ab |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps each way | `make measure-latency`, 62662ab |
| Coverage, lines and branches | 90%, 90% | top 98.9%, 99.3%; lane 97.8%, 98.5% | top and lane sign-off, 62662ab |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 17 | top sign-off, 62662ab |
| No control output unknown after reset | pass | pass, RTL and placed netlists | `make reset-x reset-x-placed`, 62662ab |

Timing figures of the top rest on the SRAMs' typical view with a 10% derate,
and are estimates where an SRAM path decides them; so is the top's IR drop,
which rests on estimated SRAM power.

## Open items

- Function setup misses by 143.9 ps on lane 0's outputs to bank 0's SRAMs.
  The tree builder hung lanes 0 and 1 on one leaf of the lanes' core_clk
  branch, and after routing lane 0 saw core_clk at 664 ps against 605 to
  618 ps for the others. A trial that gave each lane pin far from its leaf a
  repeater of its own routed at -91.5 ps with 30 router violations, because
  the repeaters went to some lanes and not to others; it was taken back, and a
  rule that treats every pin of a branch alike comes next.
- Shift hold misses on the lanes' DFI inputs: no cell fits between the port and
  the lane, and the lanes' scan_clk branch parts from the registers' tree at the
  scan_clk port, so the derates of both sides count against hold.
- The SRAMs' branch lost its lead on the registers after routing (DR-7).
- 37 pins over the slew limit, on long routed wires between repair buffers.
- IR drop: the new straps took the meta SRAMs from 2.81% to 1.58%; VSS now
  peaks at lane 3 (1.21%).
- The DFI ports reach the lanes' pins with no buffer of the top's; sign-off
  counts the lane's pin as logic (a 'tool:' row), and `make measure-ports`
  stands in (2,352 ports, 0 fail).
- The whole design has 285,039 placed cells against the requirements' 208,000,
  most of the excess in 66,424 buffers at the top.
- Mutant 99 (a lane counter's byte-1 adder input) survives the bench for a
  reason not yet found; two more counter mutants need more than 4 million
  events and cannot be reached by a short test.
- `make signoff` from a clean checkout has not been run on this commit; the
  figures above come from the stages and sign-off runs named in the run record.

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
| `make signoff` | both levels from a clean checkout to GDS, the lane's sign-off beside the top's flow, the top's sign-off, then `make measure` |
| `make measure` | own measurements: flat timing, clock insertion and skew, layout figures, latencies, the ports that reach a lane straight |
| `make handoff` | the hand-off folder `build/handoff/` with GDS, views, netlists, SPEF, constraints and a manifest |
| `make views-commit` | copies the compressed views of both levels to `views/` |
| `make equiv-lane`, `make scan-shift-top`, `make reset-x-placed` | equivalence of the placed lane, scan shift through every chain, known outputs after reset |
| `make model` | both Murphi protocol models (outside CI; needs the Debian package rumur) |
| `bash .ci/run` | the whole CI ("ci: 10 passed, 0 failed" in 21 minutes at commits 62662ab and 48b2869, on a clean clone with an empty HOME) |

Each stage reruns when its inputs' content changes. `build/` is a link to a
folder under /var/cache, made by hand and never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports and registers, and the outcome wherever requests meet.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/design_review.rst`: the review table.
- `doc/release-notes.rst`: notes for release 1.0, which is not yet tagged.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`.
- `model/README.rst`: the protocol models.
