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
inside, from the release run's build (layout of commit 7dc89dc, released at
70cb315; `scripts/gds_picture.py`). The kit has no layout for its fakeram SRAMs,
so their places stay empty.

## State

Release run: `make signoff` from a clean checkout of commit 70cb315 on a kept
build folder (run record: Seventh top layout). The commits after it change
documents and run records only.

**`mlp_lane` is signed off**: SIGNOFF PASS, 28 checks, all three modes at
every corner, in the release run; its layout is byte for byte the lane of
commit 0efa552.

**`mlp_top` is not signed off; its one open item is the command's.** Its
seventh layout ended SIGNOFF OPEN with 29 checks passed and one open,
electrical, whose only miss is the port buffer item: it stands in
`signoff/pending` as a 'tool:' row, tried again with signoff 1.6d on this
layout. Setup, hold, shift hold and slew are met at every corner of every mode
(setup +34.2 ps at SS, hold +9.0 ps at FF), and so are DRC, LVS, IR drop,
clocks, the constraint checks and the levels check. An earlier release run,
at cec5024, left 2 pins over the slew limit, which the ECO's margin
of 7dc89dc removed.

The RTL has not changed since RTL freeze (commit 166607f).

What closed the top's shift hold: the DFI read inputs reach only scan flops'
functional D pins, which `scan_en` deselects, and the PHY holds its clocks
low in shift, so shift captures none of them. The shift constraints now bound
them like static inputs, without hold; the scan shift simulation gives them
random bits before every shift edge and every chain still shifts its words
(PURUS-MLP specification, section Port budgets, drivers and loads). With them out of the way, the
lanes' scan_clk lead of 200 ps meets the DFI outputs and the lanes' paths to
and from the top's registers.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup, hold, every mode and corner | 0 ps | +20.3 ps (func_hi, SS), +7.9 ps (FF) | lane sign-off, 70cb315 |
| Lane DRC, LVS, IR drop | 0, pass, 0.8% | 0, pass, 0.45% | lane sign-off, 70cb315 |
| Top DRC, LVS | 0, pass | 0, pass | top sign-off, 70cb315 |
| Top setup, every mode | 0 ps | +34.2 ps at SS | top sign-off, 70cb315 |
| Top hold, func_hi and func_lo | 0 ps | +10.4 ps at FF, met against the assumed PHY insertion (420, 304 and 237 ps at SS, TT and FF) | top sign-off, 70cb315 |
| DFI hold at FF, against the requirements' 420 ps PHY insertion (237 ps assumed in sign-off) | 0 ps | -141 ps in the first routed top | top sign-off, 0efa552 | <!-- DFI420 -->
| Top hold, shift | 0 ps | +9.0 ps at FF | top sign-off, 70cb315 |
| Top slew | 320 ps | no pin over at any corner (2 pins at SS in the run at cec5024) | top sign-off, 70cb315 |
| Top IR drop | 1.2% | 1.12% VDD, 0.79% VSS (estimate) | top sign-off, 70cb315 |
| lane_clk insertion, skew (SS) | 420 ps, 80 ps | 430.0 ps, 7.3 ps | `make measure-clocks`, 70cb315 |
| core_clk insertion, skew (SS, top and lanes) | 590 ps, 100 ps | 592.5 ps, 38.3 ps | `make measure-clocks`, 70cb315 |
| SRAM clock lead on the registers | 60 to 80 ps | 57.7 ps ahead at SS (missed by 2.3 ps; 38.6 ps at FF) | `make measure-clocks`, 70cb315 |
| Lane channels | at most 12 um | 10.152 um | `make measure-layout`, 70cb315 |
| SLVT share | at most 25% | 0% at both levels | `make measure-layout`, 70cb315 |
| Scan chains | at most 300 flops | lane 20 of 274 to 285, top 48 of 208 to 265 | `make measure-layout`, 70cb315 |
| Scan shift through every chain, DFI read inputs toggled | pass | 208 chains, longest 285, 1,160 input bits toggled | `make scan-shift-top`, 70cb315 |
| Cells (planned 24,000 a lane, 16,000 top) | 48,000, 32,000 | 18,328 and 45,600 synthesized | sign-off size, 70cb315 |
| Placed cells, whole design | 208,000 | 271,069 (top 97,909, each lane 21,645) | sign-off placement of both levels, 70cb315 |
| Write rate, line rate, in-phase line rate (lane_hi, lane_lo) | 100% | 100%, 100%, 100% and 100% | sign-off bench, 70cb315 |
| Write latency, FIFO to DFI pins | 5 lane cycles | 2 and 3 | `make measure-latency`, 70cb315 |
| Read latency, last half-burst to FIFO | 5 lane cycles | 4 | `make measure-latency`, 70cb315 |
| Shortest lane_clk pulse through a switch | 417 ps | 417 ps each way | `make measure-latency`, 70cb315 |
| Coverage, lines and branches | 90%, 90% | top 98.9%, 99.3%; lane 97.8%, 98.5% | top and lane sign-off, 70cb315 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | top sign-off, 70cb315 |
| No control output unknown after reset | pass | pass, RTL and placed netlists | `make reset-x reset-x-placed`, 70cb315 |

Timing figures of the top rest on the SRAMs' typical view with a 10% derate,
and are estimates where an SRAM path decides them; so is the top's IR drop,
which rests on estimated SRAM power.

## Open items

- The DFI ports reach the lanes' pins with no buffer of the top's; sign-off
  counts the lane's pin as logic (a 'tool:' row, tried again with signoff 1.6d
  on this layout: unchanged), and `make measure-ports` stands in (2,352 ports,
  0 fail). `line2_ready`, a real miss of the fourth layout, now meets its
  buffer alone.
- Own measurements that fail (`make measure`, run beside the top's sign-off):
  the SRAMs' clock pins lead the registers
  by 57.7 ps at SS against the planned 60 to 80 ps (DR-7), measured with the
  layout tool's timer; and flat timing of both netlists misses function hold
  by 4.8 ps at FF (line buffer of channel 0 to the `line0_*` outputs) and shift
  hold by 16.0 ps at FF (write and tag inputs into the port registers), both
  paths of the top alone, which sign-off by levels meets. Why the flat session
  differs there (it counts the lanes' registers into the mean that the port
  budgets start from, and it uses the layout tool's timer) is not traced.
- The layout tool's timer reads the top registers' scan_clk path about 13%
  slower than sign-off's on the same parasitics, so the flow's shift hold
  between the lanes and the top (-45 ps at FF after the ECO) does not match
  sign-off's (met); the lead is set from sign-off's figures (run record).
- DFI hold at FF is met only under the assumption that the PHY's clock
  insertion to its DFI flops scales over the corners as the lane's own DFI
  tree does (the assumed figures are in the targets table). Timed against the
  requirements' 420 ps at FF it fails, and the PHY's figures at TT and FF are
  a question for its owner (integration notes, section DFI clock).
- The whole design has 271,069 placed cells against the requirements'
  208,000, most of the excess in 52,455 buffers at the top.
- Two control mutants survive the bench, both in the lanes' 32-bit event
  counters: the saturation flag of lane 4's UNEXPECTED counter acts only after
  2^32 - 1 events, and bit 22 of lane 0's CRC_ERRORS first shows after
  4,259,840 events (at least 3.5 ms of simulated time, minutes a run).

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
| `bash .ci/run` | the whole CI ("ci: 10 passed, 0 failed" in 12.0 minutes at commit 70cb315, on a clean clone with an empty HOME) |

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
