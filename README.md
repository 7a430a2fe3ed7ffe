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
inside, from the release run's build (top layout of commit 83af4a6, released
at d42a249; `scripts/gds_picture.py`). The kit has no layout for its fakeram SRAMs,
so their places stay empty.

## State

Release run: `make signoff` from a clean checkout of commit d42a249 into an
empty build folder, so every stage ran (run record: Ninth top layout). The
commits after it change documents and run records, and add one bench check
(9e4cde8): `+test=reset_core` ends with a core reset right after a write to
`QUIET_WINDOW` and expects 256 in every lane (issue 30; run record: Bench and
mutants). It passes on the RTL in `make test` and in sign-off's bench,
coverage and mutant check in CI at 9e4cde8 (bench 33 of 33, mutants 30 of 30
and 18 of 20, the same survivors). `make signoff NUM_CORES=8` from a clean
clone of 9e4cde8 into an empty build folder (5,884 s) gave the same verdicts
and figures as the release run, and its netlist simulations ran the check:
gatesim 24 of 24 at both levels. The locked-limit comparison had nothing to
compare in that clone, and `signoff lock` on this checkout passes.

**`mlp_lane` is signed off**: SIGNOFF PASS, 28 checks, all three modes at
every corner, in the release run.

**`mlp_top` is not signed off; its one open item is the command's.** Its
ninth layout ended SIGNOFF OPEN with 29 checks passed and one open,
electrical, whose only miss is the port buffer item: it stands in
`signoff/pending` as a 'tool:' row, tried again with signoff 1.6d on this
layout (unchanged, 2,336 ports). Setup, hold, shift hold and slew are met at
every corner of every mode (setup +11.7 ps at SS, hold +10.4 ps at FF), and so
are DRC, LVS, IR drop, clocks, the constraint checks and the levels check. DFI
hold at FF is met only against the assumed PHY insertion of 237 ps at that corner (targets
table).

The RTL changed after RTL freeze (commit 166607f) for three repairs, each with
a bench run that fails before it: `RATE_SWITCH` answers once its switches
show in `RATE_STATUS` (7d07e38), the lane pairs read halves only after a cycle
without valid once out of reset (f1a8db4), and a lane reset in a rate handover
closes the ports and clears `laneN_rate_lo` without waiting for lane_clk
(a042123). The lane's constraints bound the skew of `QUIET_WINDOW`'s bits into
lane_clk (6672120). Both levels were laid out again with them. The ninth top
layout reads output hold against the reference register's early arrival in
every repair stage, as sign-off does (83af4a6; `tools/README.rst`): its ECO
added 5,573 hold buffers where the eighth's added 26,743.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, hold, every mode and corner | 0 ps | +14.6 ps (func_hi, SS), +10.6 ps (FF) | lane sign-off, d42a249 |
| Lane DRC, LVS, IR drop | 0, pass, 0.8% | 0, pass, 0.50% | lane sign-off, d42a249 |
| Top DRC, LVS | 0, pass | 0, pass | top sign-off, d42a249 |
| Top setup, every mode | 0 ps | +11.7 ps at SS | top sign-off, d42a249 |
| Top hold, func_hi and func_lo | 0 ps | +12.2 ps at FF, met against the assumed PHY insertion (420, 304 and 237 ps at SS, TT and FF) | top sign-off, d42a249 |
| DFI hold at FF, against the requirements' 420 ps PHY insertion (237 ps assumed in sign-off) | 0 ps | -145.9 ps (func_hi), -145.0 ps (func_lo), all 1,168 DFI and rate outputs below 0 | `make measure-dfi`, d42a249 |
| Top hold, shift | 0 ps | +10.4 ps at FF | top sign-off, d42a249 |
| Top slew | 320 ps | no pin over at any corner | top sign-off, d42a249 |
| Top IR drop | 1.2% | 1.11% VDD, 0.79% VSS (estimate) | top sign-off, d42a249 |
| lane_clk insertion, skew (SS) | 420 ps, 80 ps | 438.7 ps, 8.2 ps | `make measure-clocks`, d42a249 |
| core_clk insertion, skew (SS, top and lanes) | 590 ps, 100 ps | 591.6 ps, 45.1 ps | `make measure-clocks`, d42a249 |
| SRAM clock lead on the registers | 60 to 80 ps | 72.0 ps ahead at SS (50.9 ps at FF) | `make measure-clocks`, d42a249 |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, d42a249 |
| SLVT share | at most 25% | 0% at both levels | `make measure-layout`, d42a249 |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 211 to 265 | `make measure-layout`, d42a249 |
| Scan shift through every chain, DFI read inputs toggled | pass | 208 chains, longest 285, 1,160 input bits toggled | `make scan-shift-top`, build of d42a249 |
| Cells (planned 24,000 a lane, 16,000 top) | 48,000, 32,000 | 18,297 and 44,540 synthesized | sign-off size, d42a249 |
| Placed cells, whole design | 208,000 | 283,244 (top 107,292, each lane 21,994) | sign-off placement of both levels, d42a249 |
| Write rate, line rate, in-phase line rate (lane_hi, lane_lo) | 100% | 100%, 100%, 100% and 100% | sign-off bench, d42a249 |
| Write latency, FIFO to DFI pins | 5 lane cycles | 2 and 3 | `make measure-latency`, d42a249 |
| Read latency, last half-burst to FIFO | 5 lane cycles | 4 | `make measure-latency`, d42a249 |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps each way | `make measure-latency`, d42a249 |
| Coverage, lines and branches | 90%, 90% | top 98.9%, 99.4%; lane 97.9%, 98.5% | top and lane sign-off, d42a249 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18; lane 27, 19 (of 30 and 20, by the design's own bench) | top and lane sign-off, d42a249 |
| No control output unknown after reset | pass | pass, RTL and placed netlists | `make reset-x reset-x-placed`, build of d42a249 |

Timing figures of the top rest on the SRAMs' typical view with a 10% derate,
and are estimates where an SRAM path decides them; so is the top's IR drop,
which rests on estimated SRAM power.

## Open items

- The DFI ports reach the lanes' pins with no buffer of the top's; sign-off
  counts the lane's pin as logic (a 'tool:' row, tried again with signoff 1.6d
  on this layout: unchanged, 2,336 ports), and `make measure-ports` stands in
  (2,352 ports, 0 fail).
- DFI hold at FF is met only under the assumption that the PHY's clock
  insertion to its DFI flops scales over the corners as the lane's own DFI
  tree does (237 ps at FF). Timed against the requirements' 420 ps at FF it
  fails by 145.9 ps on all 1,168 DFI and rate outputs (`make measure-dfi`),
  and the PHY's figures at TT and FF are a question for its owner
  (integration notes, section DFI clock). The miss stands in
  `signoff/pending` under the key `measure-dfi`.
- Own measurements that fail in the release run (`make measure`, exit 2):
  DFI hold against 420 ps (above) only. Flat timing of both netlists now
  reads output hold as sign-off does and passes: func_hi setup +16.4 ps at SS,
  hold +10.4 ps at FF in every mode (`make measure-flat`, d42a249).
- The top's setup margin is +11.7 ps at SS (`u_lane0/ctl_rsp_valid` into
  channel 0's response register). Its global routes have 3,460 tracks over
  the adjusted capacity on 3,353 edges, which was not traced. The ECO's
  func_hi session took func_hi setup from +23.7 to +14.1 ps in its own
  reading; it was kept unchanged.
- The lane's flow still reads output hold against the reference register's
  late arrival. A trial with the top's correction gave the lane 1,819 hold
  buffers against 1,743 and -0.8 ps of routed setup against +12.7 ps, so it
  was not taken (run record: Ninth top layout).
- The whole design has 283,244 placed cells against the requirements'
  208,000 (top 107,292 with 62,885 buffers, each lane 21,994). The largest
  share of the top's buffers comes from slew repair on the global routes,
  into and over the lanes and SRAMs (19,561 inserted in that stage), then hold
  repair (15,444 inserted over the tree, global-route and ECO stages) and the
  port buffers (4,052).
- Surviving mutants. Top (sign-off's check): two control mutants in the
  lanes' 32-bit event counters: the saturation flag of lane 4's UNEXPECTED
  counter acts only after 2^32 - 1 events, and bit 22 of lane 0's CRC_ERRORS
  first shows after 4,259,840 events (at least 3.5 ms of simulated time). Lane
  (by its own bench): the carry into the top byte of the ECC_UNCORRECTABLE
  counter, inverted where it is read, which acts only after 16,711,680 events,
  `~lo_parked` stuck at 1 in the clock mux, which shows only for a
  lane reset shorter than the interface allows, and the write path's idle
  term stuck at 1, which shows only for a rate request that the interface
  forbids while writes drain. `make test` runs a bench that preloads the
  counters and catches the counter mutants on hand-mutated copies; sign-off's
  mutant check cannot run it, since it elaborates the design without inner
  names.
- Sign-off takes at most twelve bench runs, so the rate-switch and lane-reset
  cases of issue 19 share the runs `rate_switch` and `reset_lane` with the
  runs that lead up to them.


## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions (all tool-specific commands live in `tools/`), Verilator,
Yosys, OpenROAD, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts.

| Command | What it does |
|---|---|
| `make test` | the project's own tests: the top-level bench runs, the rate-switch pulse test, the FIFO pointer-code test, the lane-alone reset bench and the counter-preload bench (the test command that CI calls) |
| `make place-lane route-lane finish-lane` | the lane from RTL to GDS and its views (LEF, Liberty at three corners) |
| `make place-top cts-top global-route-top route-top finish-top` | the top on the lane's views, to GDS with the lanes inside, through the ECO, and the top's views |
| `make signoff` | both levels to GDS (only the stages whose inputs changed), the lane's sign-off beside the top's flow, the top's sign-off, then `make measure`; wall times in `build/signoff_times.txt` |
| `make measure` | own measurements: flat timing, clock insertion and skew, layout figures, latencies, the ports that reach a lane straight, DFI hold at FF against the PHY's 420 ps |
| `make handoff` | the hand-off folder `build/handoff/` with GDS, views, netlists, SPEF, constraints and a manifest |
| `make views-commit` | copies the compressed views of both levels to `views/` |
| `make equiv-lane`, `make scan-shift-top`, `make reset-x-placed` | equivalence of the placed lane, scan shift through every chain, known outputs after reset |
| `make model` | both Murphi protocol models (outside CI; needs the Debian package rumur) |
| `bash .ci/run` | the whole CI ("ci: 10 passed, 0 failed" in 17.5 minutes at commit 9e4cde8, on a clean clone with an empty HOME) |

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
