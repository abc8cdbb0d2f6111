# Tigress-PB

Tigress-PB (`tigress_pb`) is the duplicating delay-line packet buffer for one
400G port of a network-emulator chip. It holds each packet that arrives on a
512-bit AXI4-Stream for the delay that its tag asks, then sends it out as many
times as its copy count says, at its release time and out of arrival order.
Cells live in four banks of SRAM, a timing wheel of 256 slots releases them, and
packets whose delay exceeds the on-chip window go to external memory and come
back in time. The block runs at 1.0625 GHz (400G) or 644.5 MHz (100G) in ASAP7,
with 18 SRAM macros, and the chip places eight of them.

PICTURE

## Targets and results

RESULTS

## Status

STATUS

## Using the repository

You need the installed tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the sign-off command `signoff`, which judges every result.
`make model` also needs Rumur (`apt-get install rumur`).

The test command, which CI runs, is `make ci`. It runs the bench and the
mutants under `signoff`, synthesizes and places the design, runs `signoff`'s
early checks on the placed database, and checks the floorplan rules.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the bench on the RTL under `signoff` |
| `make model` | the Murphi models of the protocol and the enqueue pipeline |
| `make synth`, `floorplan`, `gplace`, `place`, `groute` | the flow, one stage at a time |
| `make early` | `signoff`'s early checks on the placed database |
| `make ci` | everything CI runs |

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
| `scripts/` | the project's own checks: rate switch, four-state reset, floorplan |
| `signoff/` | the sign-off configuration, the locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs that show each own check failing |
