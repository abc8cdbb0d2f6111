# Tigress-PB

Tigress-PB (`tigress_pb`) is the duplicating delay-line packet buffer for one
400G port of a network-emulator chip. It holds each packet that arrives on a
512-bit AXI4-Stream for the delay that its tag asks, then sends it out as many
times as its copy count says, at its release time and out of arrival order.
Cells live in four banks of SRAM, a timing wheel of 256 slots releases them, and
packets whose delay exceeds the on-chip window go to external memory and come
back in time. The block runs at 1.0625 GHz (400G) or 644.5 MHz (100G) in ASAP7,
with 18 SRAM macros, and the chip places eight of them.

![Routed layout of tigress_pb](runs/r20_routed.png)

The routed design of run R20, drawn by `make routed-picture` from the final
database: cells, macros and signal wires on M2 to M7, without the supply grid.

## Targets and results

Figures come from the run and commit named in each row; runs/ has the records.
The RTL is frozen at commit e82a413 (the specification's RTL freeze section),
and the RTL and bench figures are from it. R20 is the first pass of the frozen
RTL from an empty build folder; its placement repeats R19's figures exactly.
The design is not signed off.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, `func400`, after placement | WNS -47 ps or better | -0.4 ps (TNS -0.4 ps), -58.5 ps before the placement's repair step | R20 (as R19), e82a413 |
| Setup at SS, `func400`, after the clock tree | met | -15.8 ps (TNS -0.98 ns, 181 endpoints), worst at the staging-out channel gate behind `stg_wr_ready` (design review R30) | R20, e82a413, flow ab47ca9 |
| Hold at FF after the clock tree | met, hold cells counted | met (0.0 ps); 4,928 cells from hold repair, 7,066 HB cells in all | R20 |
| Setup and hold at SS and FF, routed, extracted | met | `signoff`: setup -103.6 ps at SS in `func400` (907 endpoints), -259 ps in `func100` (one scan input); hold -96.8 ps at FF in `func400`, -144.7 ps in `func100` | R20, whole run at 4dc9e76 |
| Whole `signoff` run in `func400`, `func100`, `shift` | SIGNOFF PASS | ended: SIGNOFF FAIL, 19 checks pass; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical; macros and record failed only on stale open-item rows, since removed | R20, whole run at 4dc9e76 |
| Placed cells | about 50,000 | 103,279 | R20, e82a413 |
| SRAM macros | 18 | 18 | R20 |
| Utilization at the floorplan | 48% | 48.0% (die 301.056 x 294.300 um) | R20 |
| Global route overflow after the clock tree | 0 | 0, in 11 minutes | R20 |
| Detailed route | no violation | 3 (one M4 shape of the clock trunk), after 16 passes in 2 h 48 min; no antenna violation | R20, flow 25f4207 |
| One cell in, one out per cycle | 0.999 each | 1.0000, 1.0000 | bench `workload`, e82a413 |
| Release to first egress beat | at most 10 cycles, fixed | 4 cycles, jitter 0 | bench `release`, e82a413 |
| Far rate at four banks | about 0.75 cells a cycle | 0.7543 | bench `staging`, e82a413 |
| 20 rate switches under traffic | no pulse under 470.588 ps, no cell lost or repeated | 20 switches, narrowest pulse 470.588 ps, 32,175 of 32,175 cells out, none repeated | rate-switch script, e82a413 |
| No control output unknown after reset | none | none, both rates (12 checks) | four-state reset script, e82a413 |
| RTL coverage | 90% lines and branches | 99.49% lines, 99.02% branches | signoff coverage, e82a413 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | signoff mutants, e82a413 |
| Core skew, insertion delay at SS | 80 ps, 350 ps | 213.0 ps, 341 to 587 ps routed (120.9 ps, 337 to 482 ps on the tree's estimate) | R20, skew and insertion script |
| Core skew, insertion delay at FF | 80 ps, 350 ps | 186.7 ps, 230 to 442 ps routed | R20, skew and insertion script |
| SLVT share | at most 32% | 4.76%, routed | R20, SLVT share script |
| Static IR drop per bump cell | at most 3% per rail | 1.61% VDD, 2.44% VSS, routed | R20, drop per bump cell script |
| Static IR drop, whole die | at most 3% per rail | 4.17% VDD, 6.61% VSS (`signoff` ir, at macros on the south edge) | R20, whole run at 4dc9e76 |
| Scan chains flushed on the routed netlist | 16 of 16 | 16 of 16; the self-test's two broken netlists fail | R20, scan shift script |

## Status

R20 took the frozen RTL from an empty build folder to a routed GDS, and a
whole `signoff` run on it in `func400`, `func100` and `shift` ended (3 h 54
min, from the project's folder at commit 4dc9e76; runs/r20 has its verdicts
and `runs/signoff.csv` its figures). Nineteen checks pass, among them the
bench on the final netlist, equivalence, crossings, grid, placement, power
and all three constraint audits (sdc, constrained, exceptions). Eight are
open, each under a row of `signoff/pending` with its figure; macros and record
failed only on rows that an earlier, unfinished run had left, and those rows
are removed. The design is not signed off.

R21 ran the routed-database repair on a copy of R20: it buffered the slew
misses, took setup from -80 to -26 ps and hold from -92 to -56 ps on its own
estimate, but the detailed route of its 5,065 changed nets found 2.1 million
violations in its first pass and was stopped, so no repaired database is
routed (runs/r21).

Closed:
- The specification, interface, design review and integration notes (doc/),
  with the RTL freeze at e82a413 in the specification.
- The two Murphi models and their broken copies (`make model`, `make model-faults`).
- The full-size RTL with four banks and 18 macros, and its self-checking bench,
  whose first ten runs pass under `signoff` on the RTL and on the synthesized
  and final netlists, with mutants and coverage in CI. The `staging_stall` run
  (a slow and a full controller) passes on the RTL; `descriptor_wait` fails on
  it and stays out of the CI runs until the RTL is fixed (design review R34).
- The rate-switch and four-state reset scripts, each shown failing on a bad input.
- The flow from the RTL to GDS in one command (`make finish`; `make signoff`
  adds `signoff` and the own checks), each stage rerun only when its inputs'
  content changes, wherever the checkout lies: synthesis, the designed
  floorplan, scan swap and stitching (16 chains, split by domain), placement
  with setup repair, the clock tree hook (trunk, unit gates cloned beside
  their registers, macro taps ahead of the registers, the APB tree balanced
  under scan_clk), hold repair with the `HB` cells freed, global and detailed
  route, the routed-database repair and its detailed route as two stages, and
  the GDS.
- A whole `signoff` run on the routed GDS in all three modes (R20).
- The project's own checks on the routed design of R20: scan shift (all 16
  chains, and its self-test), SLVT share, drop per bump cell and the
  floorplan rules pass; skew and insertion fail (below). Each has a
  self-test that fails on a bad input.

Open (signoff/pending lists each with its figure):
- Timing of the routed design (slack): setup -103.6 ps at SS in `func400`,
  hold -96.8 ps at FF; in `func100` hold -144.7 ps at the low branch's
  running-status synchronizer and setup -259 ps from `scan_in[0]`.
- The routed tree (clocks and the own script): port registers up to 156 ps
  from the mean arrival against 47 ps, skew 213 ps at SS against 80 ps,
  insertion up to 587 ps against 350 ps; the latest registers are bank 0's
  input and stage-in data registers.
- The repair of the routed database does not route (runs/r21).
- Electrical: 778 pins over the slew limit, the worst the unbuffered scan
  enable to the staging-in gate clones.
- Supply drop in `signoff`'s whole-die analysis: 4.17% on VDD and 6.61% on
  VSS against 3%, at macros along the south edge.
- Routing rules of the technology LEF (corner spacing and minimum area on M2
  to M6) and seven rules of the kit's deck (drc); 20 M2 shapes of the
  database missing from the GDS (drc, lvs).
- The comparison of the netlist with the RTL (`signoff`'s rtl check) leaves
  5,919 of 21,354 registers differing or unmatched, while the final netlist
  equals the synthesized one and passes the bench; the cause is not yet found.
- Placed cells are about twice the plan's estimate (runs/r01, runs/r19).
- The 62-descriptor reserve no longer covers every admitted packet (design
  review R23), and after a long backlog the egress can idle while a copy is
  due (bench seed 17).
- Four mutants survive the draw; runs/r03 gives the reason for each.
- The staging-out channel gate's enable still follows `stg_wr_ready`
  (design review R30).
- The LEF and Liberty views are not committed yet, since no routed database
  of the current flow exists yet (`signoff/pending`, rebuilt).
- The look-ahead global route of R20's placed design stopped with GRT-0229;
  R20's congestion map comes from the design with its tree (`make groute-tree`).

## Using the repository

You need the installed tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the sign-off command `signoff`, which judges every result.
`make model` also needs Rumur (`apt-get install rumur`).

The test command, which CI runs, is `make ci`. It runs the bench, coverage and
the mutants under `signoff`, synthesizes and places the design, runs
`signoff`'s early checks on the placed database, and checks the floorplan rules.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the bench on the RTL under `signoff` |
| `make model` | the Murphi models of the protocol and the enqueue pipeline |
| `make synth`, `floorplan`, `gplace`, `place`, `groute`, `cts`, `route`, `eco`, `eco-route`, `finish` | the flow, one stage at a time (`groute` is the look-ahead route of the placed design; `eco` repairs the routed database and routes the change globally, `eco-route` routes it in detail and renames) |
| `make early` | `signoff`'s early checks on the placed database |
| `make scan-shift`, `slvt-share`, `ir-bumps`, `skew-insertion` | the project's own layout checks; each has a `-selftest` target that shows it failing on a bad input |
| `make routed-picture` | draws the routed layout from the final database |
| `make views` | builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final database under `build/views/`; `make views-copy` copies the built LEF and Liberty into `views/` for committing |
| `make groute-tree` | routes the design with its clock tree globally and draws its congestion map |
| `make ci` | everything CI runs |
| `make signoff` | rebuild from the RTL to GDS and the views, then run `signoff` and every own check (hours) |

Each stage saves its database under `build/flow/` and reruns only when the
content of its inputs changes. Keep `build/` as a link to a folder outside the
checkout, for example under `/var/cache`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking bench, its reference model and the macro models |
| `model/` | Murphi models of the buffer protocol and the enqueue pipeline |
| `constraints/` | SDC for `func400`, `func100`, `shift` and the flow |
| `flow/` | the flow settings and the team's Tcl hooks |
| `scripts/` | the project's own checks: rate switch, four-state reset, floorplan, scan shift, SLVT share, drop per bump cell, skew and insertion delay |
| `signoff/` | the sign-off configuration, the locked limits and open items |
| `views/` | the committed LEF and Liberty views, which `make views` rebuilds and `signoff` compares |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs that show each own check failing |
