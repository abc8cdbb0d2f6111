# Tigress-PB

Tigress-PB (`tigress_pb`) is the duplicating delay-line packet buffer for one
400G port of a network-emulator chip. It holds each packet that arrives on a
512-bit AXI4-Stream for the delay that its tag asks, then sends it out as many
times as its copy count says, at its release time and out of arrival order.
Cells live in four banks of SRAM, a timing wheel of 256 slots releases them, and
packets whose delay exceeds the on-chip window go to external memory and come
back in time. The block runs at 1.0625 GHz (400G) or 644.5 MHz (100G) in ASAP7,
with 18 SRAM macros, and the chip places eight of them.

![Placed layout of tigress_pb](runs/r04_placed.png)

The placed design of run R04, drawn by `scripts/layout_picture.tcl` with the
placement density as a heat map: the eight data macros in four bank columns in
the middle, the link macros on their center line, the descriptor, calendar and
reference-count macros along the south edge, and the reserved M7 stripes as
vertical lines.

## Targets and results

Figures come from the run and commit named in each row; runs/ has the records.
The design is not signed off: no routed layout exists yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, `func400`, after placement | WNS -47 ps or better | -490 ps (TNS -393 ns) | R05, e728493 |
| Setup and hold in all three modes at SS and FF, routed | met | not run | - |
| Placed cells | about 50,000 | 107,579 | R05, e728493 |
| SRAM macros | 18 | 18 | R04, 8482270 |
| Utilization at the floorplan | 48% | 48.0% | R02, 0b82e55 |
| One cell in, one out per cycle | 0.999 each | 1.0000, 1.0000 | bench `workload`, e728493 |
| Release to first egress beat | at most 10 cycles, fixed | 4 cycles, jitter 0 | bench `release`, e728493 |
| Far rate at four banks | about 0.75 cells a cycle | 0.756 | bench `staging`, e728493 |
| 20 rate switches under traffic | no pulse under 470.588 ps, no cell lost or repeated | 20 switches, narrowest pulse 470.588 ps, 32,858 of 32,858 cells out, none repeated | rate-switch script, e728493 |
| No control output unknown after reset | none | none, both rates | four-state reset script, e728493 |
| RTL coverage | 90% lines and branches | 99.50% lines, 99.02% branches | signoff coverage, e728493 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | signoff mutants, e728493 |
| Core skew, insertion delay | 80 ps, 350 ps | not run (no clock tree) | - |
| SLVT share | at most 32% | 0% at synthesis (LVT and RVT only) | R04, 8482270 |
| Static IR drop | at most 3% per rail | not run | - |

## Status

Closed:
- The specification, interface, design review and integration notes (doc/).
- The two Murphi models and their broken copies (`make model`, `make model-faults`).
- The full-size RTL with four banks and 18 macros, and its self-checking bench,
  which passes all ten runs under `signoff`, with mutants and coverage in CI.
- The rate-switch and four-state reset scripts, each shown failing on a bad input.
- The flow through global placement on the designed floorplan, with CI's own
  checks of the placed database and of the floorplan rules.
- Two cases of a second review of the plan: handshake outputs fall at once in
  a core reset, and the ports reopen after a rate switch only once the partners
  confirm the new rate on `rate_peer`.

Open (signoff/pending lists each with its figure):
- Placement timing misses the -47 ps target by 443 ps after two RTL timing
  rounds (runs/r04, runs/r05).
- Placed cells are about twice the plan's estimate (runs/r01, runs/r04).
- Scan stitching, the clock tree, routing, GDS, the whole `signoff` run in the
  three modes, the power feed at the bumps, and the scan shift, skew and
  insertion, SLVT share and per-bump drop scripts.
- The pipeline model now follows the RTL after three timing rounds and shows
  that the 62-descriptor reserve no longer covers every admitted packet: the
  enqueue's issue stage can wait for descriptors, without deadlock (design
  review R23).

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
