# Tigress-PB

Tigress-PB (`tigress_pb`) is the duplicating delay-line packet buffer for one
400G port of a network-emulator chip. It holds each packet that arrives on a
512-bit AXI4-Stream for the delay that its tag asks, then sends it out as many
times as its copy count says, at its release time and out of arrival order.
Cells live in four banks of SRAM, a timing wheel of 256 slots releases them, and
packets whose delay exceeds the on-chip window go to external memory and come
back in time. The block runs at 1.0625 GHz (400G) or 644.5 MHz (100G) in ASAP7,
with 18 SRAM macros, and the chip places eight of them.

![Placed layout of tigress_pb](runs/r10_placed.png)

The placed design of run R10, drawn by `flow/scripts/groute.tcl`: the eight
data macros in four bank columns, the link macros on their center line, the
descriptor, calendar and reference-count macros along the south edge, and the
reserved M7 stripes as vertical lines.

## Targets and results

Figures come from the run and commit named in each row; runs/ has the records.
The RTL and bench figures are from commit f7673c6, the last change to the RTL
and bench. The design is not signed off: no routed layout exists yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, `func400`, after placement | WNS -47 ps or better | -52 ps (TNS -4.2 ns) on the sixth round's RTL; -85 ps (TNS -6.2 ns) on the seventh's | R13, a7b9133; R15, f7673c6 |
| Setup at SS, `func400`, after the clock tree | met | -113 ps (TNS -5.1 ns) | R13, RTL a7b9133, tree hook d27eeda |
| Setup and hold in all three modes at SS and FF, routed | met | not run | - |
| Placed cells | about 50,000 | 102,800 | R15, f7673c6 |
| SRAM macros | 18 | 18 | R10 |
| Utilization at the floorplan | 48% | 48.0% (die 301.1 x 291.6 um) | R10 |
| Global route overflow | 0 | 0 in the look-ahead route of the placed design (49 before the capacity change) | R11, c7d9449 |
| One cell in, one out per cycle | 0.999 each | 1.0000, 1.0000 | bench `workload`, f7673c6 |
| Release to first egress beat | at most 10 cycles, fixed | 4 cycles, jitter 0 | bench `release`, f7673c6 |
| Far rate at four banks | about 0.75 cells a cycle | 0.7543 | bench `staging`, f7673c6 |
| 20 rate switches under traffic | no pulse under 470.588 ps, no cell lost or repeated | 20 switches, narrowest pulse 470.588 ps, 32,175 of 32,175 cells out, none repeated | rate-switch script, f7673c6 |
| No control output unknown after reset | none | none, both rates (12 checks) | four-state reset script, f7673c6 |
| RTL coverage | 90% lines and branches | 99.48% lines, 99.01% branches | signoff coverage, f7673c6 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | signoff mutants, f7673c6 |
| Core skew, insertion delay at SS | 80 ps, 350 ps | 67 ps, 421 to 523 ps (macros 45 ps ahead) | R13, skew and insertion script |
| Core skew, insertion delay at FF | 80 ps, 350 ps | 53 ps, 269 to 348 ps (macros 30 ps ahead) | R13, skew and insertion script |
| Hold after the tree | met at FF, hold cells counted | met at SS and FF; 3,134 cells from hold repair, 8,360 `HB` cells in all | R13 |
| SLVT share | at most 32% | 5.25% after the clock tree | R13, SLVT share script |
| Static IR drop per bump cell | at most 3% per rail | 1.64% VDD, 2.59% VSS on the placed grid | R10, drop per bump cell script |

## Status

Closed:
- The specification, interface, design review and integration notes (doc/).
- The two Murphi models and their broken copies (`make model`, `make model-faults`).
- The full-size RTL with four banks and 18 macros, and its self-checking bench,
  which passes all ten runs under `signoff`, with mutants and coverage in CI.
- The rate-switch and four-state reset scripts, each shown failing on a bad input.
- The flow through global placement on the designed floorplan, with CI's own
  checks of the placed database and of the floorplan rules.
- Scan swap and stitching (16 chains, split by domain), the clock tree hook
  (trunk, cloned unit gates, macro taps ahead of the registers, the APB tree
  balanced to the core under scan_clk), hold repair with the `HB` cells freed,
  the routing and finishing stages, and the power feed at the bump grid.
- The project's layout checks: scan shift, skew and insertion, SLVT share and
  drop per bump cell, each with a self-test that fails on a bad input.

Open (signoff/pending lists each with its figure):
- Placement timing misses the -47 ps target by 5 ps on the sixth round's RTL
  (runs/r13) and by 38 ps on the seventh's (runs/r15), whose worst path runs
  from the scheduler's slot-ahead registers to the descriptor macros' address.
- Placed cells are about twice the plan's estimate (runs/r01, runs/r15).
- Insertion delay at SS is 523 ps against 350 ps, and setup after the tree
  misses by 113 ps (runs/r13, design review R20). Skew, hold and the macro
  lead meet their targets on that tree.
- The global route after the clock tree has not been run since its capacity
  change; the look-ahead route of the placed design no longer overflows
  (runs/r11).
- Detailed routing, GDS, the whole `signoff` run in the three modes and the
  RTL freeze, since timing is not yet nearly met.
- The 62-descriptor reserve no longer covers every admitted packet (design
  review R23), and after a long backlog the egress can idle while a copy is
  due (bench seed 17).
- Four mutants survive the draw; runs/r03 gives the reason for each.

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
| `make synth`, `floorplan`, `gplace`, `place`, `groute`, `cts`, `route`, `finish` | the flow, one stage at a time (`groute` is the look-ahead route of the placed design) |
| `make early` | `signoff`'s early checks on the placed database |
| `make scan-shift`, `slvt-share`, `ir-bumps`, `skew-insertion` | the project's own layout checks; each has a `-selftest` target that shows it failing on a bad input |
| `make ci` | everything CI runs |
| `make signoff` | rebuild from the RTL to GDS, then run `signoff` and every own check (hours) |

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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs that show each own check failing |
