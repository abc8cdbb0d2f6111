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
The RTL and bench figures are from commit e82a413, the last change to the RTL.
The design is not signed off: no routed layout exists yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, `func400`, after placement | WNS -47 ps or better | -0.4 ps (TNS -0.4 ps), -58.5 ps before the placement's repair step | R19, e82a413 |
| Setup at SS, `func400`, after the clock tree | met | -92.7 ps (TNS -2.8 ns) at 41 gate clones behind `stg_wr_ready`, which e82a413 removes; every other endpoint within -5 ps | R18, 8d16fa5, flow d80be08 |
| Setup and hold in all three modes at SS and FF, routed | met | not run | - |
| Placed cells | about 50,000 | 103,279 | R19, e82a413 |
| SRAM macros | 18 | 18 | R10 |
| Utilization at the floorplan | 48% | 48.0% (die 301.1 x 294.3 um) | R18 |
| Global route overflow after the clock tree | 0 | 0, in 9 minutes | R18 |
| One cell in, one out per cycle | 0.999 each | 1.0000, 1.0000 | bench `workload`, e82a413 |
| Release to first egress beat | at most 10 cycles, fixed | 4 cycles, jitter 0 | bench `release`, e82a413 |
| Far rate at four banks | about 0.75 cells a cycle | 0.7543 | bench `staging`, e82a413 |
| 20 rate switches under traffic | no pulse under 470.588 ps, no cell lost or repeated | 20 switches, narrowest pulse 470.588 ps, 32,175 of 32,175 cells out, none repeated | rate-switch script, e82a413 |
| No control output unknown after reset | none | none, both rates (12 checks) | four-state reset script, e82a413 |
| RTL coverage | 90% lines and branches | 99.49% lines, 99.02% branches | signoff coverage, e82a413 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | signoff mutants, e82a413 |
| Core skew, insertion delay at SS | 80 ps, 350 ps | 98.5 ps, 333 to 452 ps (macros 37.5 ps ahead) | R18, skew and insertion script |
| Core skew, insertion delay at FF | 80 ps, 350 ps | 81.9 ps, 219 to 318 ps (macros 25.5 ps ahead) | R18, skew and insertion script |
| Hold after the tree | met at FF, hold cells counted | -55 ps at FF at the clock switch's running-status synchronizers; 6,116 cells from hold repair | R18 |
| SLVT share | at most 32% | 4.3% after the clock tree | R18 |
| Static IR drop per bump cell | at most 3% per rail | 1.64% VDD, 2.59% VSS on the placed grid | R10, drop per bump cell script |

## Status

Closed:
- The specification, interface, design review and integration notes (doc/).
- The two Murphi models and their broken copies (`make model`, `make model-faults`).
- The full-size RTL with four banks and 18 macros, and its self-checking bench,
  which passes all ten runs under `signoff`, with mutants and coverage in CI.
- The rate-switch and four-state reset scripts, each shown failing on a bad input.
- The flow through placement on the designed floorplan, with CI's own checks
  of the placed database and of the floorplan rules. Placed setup at SS meets
  the -47 ps target (R18, R19), with a setup repair step at the end of
  placement; without it the placed design misses by 12 ps.
- Scan swap and stitching (16 chains, split by domain), the clock tree hook
  (trunk, unit gates cloned next to their registers and driving them
  directly, macro taps ahead of the registers, the APB tree balanced to the
  core under scan_clk), hold repair with the `HB` cells freed, and the power
  feed at the bump grid.
- The global route after the clock tree, without overflow (R18).
- The project's layout checks: scan shift, skew and insertion, SLVT share and
  drop per bump cell, each with a self-test that fails on a bad input.

Open (signoff/pending lists each with its figure):
- Detailed routing, GDS, the whole `signoff` run in the three modes and the
  RTL freeze. R18's detailed route needed 43 GB and 41 minutes for its first
  pass, which left 60,982 router violations, and could not finish within the
  session; the tree of the final RTL (R19) has not been built.
- Setup after the tree: R18 missed by 93 ps at the gates behind
  `stg_wr_ready`, which the ring of e82a413 removes from the RTL.
- Hold at the clock switch's running-status synchronizers (-55 ps at FF), where
  a branch enable is captured by the core clock about 360 ps after it is
  launched.
- Insertion delay (up to 452 ps at SS against 350 ps) and skew (98.5 ps
  against 80 ps) on R18's tree, and the slew of the clock port nets, which
  651e665 addresses.
- Placed cells are about twice the plan's estimate (runs/r01, runs/r19).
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
