# Tigress-PB

Tigress-PB (`tigress_pb`) is the duplicating delay-line packet buffer for one
400G port of a network-emulator chip. It holds each packet that arrives on a
512-bit AXI4-Stream for the delay that its tag asks, then sends it out as many
times as its copy count says, at its release time and out of arrival order.
Cells live in four banks of SRAM, a timing wheel of 256 slots releases them, and
packets whose delay exceeds the on-chip window go to external memory and come
back in time. The block runs at 1.0625 GHz (400G) or 644.5 MHz (100G) in ASAP7,
with 18 SRAM macros, and the chip places eight of them.

![Floorplan of tigress_pb after routing](runs/r30_floorplan.png)

The routed design of run R30, drawn by `scripts/floorplan_picture.tcl`: the
18 macros, and the cells coloured by unit (banks cyan, ingress green, egress
yellow, staging magenta, enqueue, scheduler, calendar and descriptor store
red, reference count, free cells and arbiter dark green, APB registers and
clock switch dark magenta). runs/r30_routed.png and runs/r26_routed.png show
the routed layouts of R30 and R26.

**The RTL is frozen at c247615, which mends the two cases that tests at the block's ports found on 3728160; its layout (R45) is not finished, so no layout carries the mends since 72bbf7d.**
Each case has a bench phase that failed before its mend (design review R78
and R79). A packet from the queue of late, far and discarded packets no
longer issues while a far packet is in the lookup stage, and while it waits
in the issue stage it moves aside for a near packet due soon, so a near
packet right behind issuing far packets leaves at due + 4. A copy waiting to
issue holds back a close's chain or lead only when its slot lies strictly
between the lookahead and the slot whose head the close reads, and a
group's first non-empty slot counts the copies in the lookup and write
stages, so the egress no longer idles before a copy beyond a waiting issue.
The revision of 3728160 before it (design review R74 to R77) keeps the
packet stages from stalling behind late, far and discarded packets, lets an
ingress packet pass a returned packet that waits for a place, holds the far
lists' merge write for an empty write stage, and lets a close lead from an
empty next slot. The descriptor store's deadlock was mended before it
(c92d889, 6aa5d99). R45 (runs/r45_revision_pass.rst)
lays out c247615 on the frozen outline: synthesis 18,785 um2 (53.3%),
placement -71.0 ps of setup at SS with -82.4 ns in all, from -461.2 ps
before the repair, and its tree stage -73.1 ps (-90.6 ns) with hold at FF
met and 7,579 delay cells, after 1 h 36 min. Its global route ended with
no overflow (2,366,213 um of wire) and its repairs were running when this
README was written; the detailed route, the views and `signoff`
are still to come. A bench run added after the freeze, `late_behind_far`,
fails on c247615 (see Open below). The pipeline model was not brought up to the
queue (see the specification's RTL freeze section).

R43 (runs/r43_revision_pass.rst) laid out 3728160 to its clock tree
(-83.4 ps of setup at SS, hold at FF met); its build folder was lost with
the machine, and R45 replaces it.

R42 (runs/r42_revision_pass.rst) laid out 16f0395, the timing revision of
5887ec6: its placement ended at -53.2 ps of setup at SS with -37.8 ns in
all, its clock tree stage at -68.2 ps (-72.2 ns) with hold at FF -41.9 ps
when the hold repair reached its buffer limit, and its global route, with
no overflow, was stopped twice in its setup repair, the second time after
1 h 46 min and 1,990 moves at -52.2 ps (-27.6 ns at the endpoints), once the
revision had replaced its RTL. R41 (5887ec6) ended its placement at
-75.3 ps; R40 (81e6770) met setup (0.0 ps) and hold (+2.1 ps) at its global
route. Every routed layout below is built from 72bbf7d, and the committed
LEF in `views/`, built from R26, still has a die of 293.760 um where the
frozen outline has 294.300 um.

**The design is not signed off.** Release 1.0 (runs/release_1_0.rst) is one
`make signoff` from a clean checkout of commit 41f114e on an empty build
folder: it rebuilt R26's layout from the RTL (runs/r26_closure_pass.rst), the
hand-off views and the verdict. `signoff` passed 23 checks, among them drc,
lvs, routing, sdc, constrained, exceptions, equiv, bench, coverage and
mutants, and ended SIGNOFF FAIL on the record check alone, whose exception
counts dated from before design review R51 removed one false path (renewed
since by `signoff run --only exceptions --record`). Slack (setup -88.4 ps at
SS in `func400`; hold -7.2 ps at FF, and -100.5 ps in `func100` at the
running-status synchronizer), electrical (slew on 174 pins), ir (VSS 3.12%
against 3%), clocks (port registers up to 87.7 ps from the mean against
47.1), gatesim (`core_reset` from one random start) and rtl (a fault of the
command) stay open, each on its row in `signoff/pending` with its figure and
cause (the ir row is gone, since the committed flow's layout R30 passes that
check).

Commit da5779e builds R30's layout (runs/r30_full_pass.rst), the full pass
that took the settings of the trials R27 to R29 together. On it `signoff`
passes drc, routing, lvs and, for the first time, ir (VDD 1.51%, VSS
1.67%), and the running-status synchronizer meets hold in `func100`; but
setup at SS is -236.5 ps, hold at FF -27.0 ps and the routed tree spreads
336.2 to 544.8 ps (208.6 ps of skew), all worse than R26's, so R26's layout
stays the best for timing and release 1.0 its release. R30's routed repair
gained 169 ps of setup but left 423 routing violations and was not kept.

Since commit d8a7dab the flow takes R26's tree again, keeps R30's grid, pads
and enable cures, and repairs slew after the global route's hold repair;
since f590b21 it also repairs setup there, keeping every buffer. Its pass
R31 (runs/r31_full_pass.rst, on a new machine that ran each stage about
twice as long as before) reached the global route: the tree spans 325.7 to
462.9 ps with 137.2 ps of skew on the route's parasitics (R30: 371.5 to
548.1 ps, 176.6 ps), and a probe found its setup misses there on long
resistive repair nets and tree skew, which a setup repair that keeps the
hold cells met. Its detailed route was stopped in the first pass, so no
layout of the current flow is routed or signed off. The global route now
keeps a stage of its own (`make grt`), so that a detailed route that is
stopped starts again from its database.

Since f1e7edc the global route assigns layers by resistance on the nets
that time worst, and since 8919ad0 it keeps back half of M2, where the
cells' pins are reached. Probes that routed R31's global route database
again read setup at SS -147.9 ps with R31's settings and -10.0 ps with
both (runs/r34_full_pass.rst). The pass R34 with both, from R31's placement
and tree, met setup (+0.4 ps at SS) and hold (+1.4 ps at FF) at its global
route with 689 hold cells (R31: 1,283), with no overflow. Its detailed
route's first pass left 46,066 violations (R30: 58,244) and its second
8,208 (R30: 11,878); the route was still running when this README was
written, so R34 has no routed figure and no `signoff` check yet.

Two trials of the tree stage on R31's placement, judged at the global route,
did not narrow it: delay chains ahead of the early leaves (R32,
runs/r32_leaf_balance_trial.rst) and macro tap buffers with upsized long
nets (R33, runs/r33_tree_trial.rst); both settings stay off.

## Targets and results

Each row names the run and commit of its figure; runs/ has the records and
runs/runs.rst the table of runs. The routed layout rows come from the RTL
frozen at 72bbf7d; the utilization, placement, bench, coverage and mutant
rows come from the RTL frozen at c247615, whose changes the specification's
RTL freeze section lists, in R45 and in CI's dry run at 529c75c, whose RTL
is c247615's.
Rows marked R20 come from the earlier RTL of e82a413 and stand until a whole
run replaces them.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Whole `signoff` run in `func400`, `func100`, `shift` | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass; failed: record (exception counts recorded before R51, renewed since); open: gatesim, rtl, ir, slack, clocks, electrical | release 1.0, `make signoff` at 41f114e (R26's layout) |
| Setup and hold at SS and FF, routed, extracted | met | `signoff`: setup -88.4 ps at SS in `func400` (259 endpoints, 5.2 ns), output setup -35.4 ps (42 outputs), hold -7.2 ps at FF (12 endpoints); in `func100` setup passes and hold misses by 100.5 ps at FF at the running-status synchronizer (design review R51) | release 1.0, `make signoff` at 41f114e (R26's layout); the same in R26's whole run at eb4514d |
| Setup and hold, routed, extracted, on the committed flow's layout | met | `signoff --only slack`: setup -236.5 ps at SS in `func400` (234 endpoints, 4.9 ns), output setup -26.5 ps (42 outputs), hold -27.0 ps at FF (128 endpoints); the running-status synchronizer meets hold in `func100` by 3.9 ps at FF | R30, flow of da5779e (routed repair off) |
| Setup at SS, `func400`, after placement | WNS -47 ps or better | -71.0 ps, -82.4 ns in all (-461.2 ps before the placement's repair step), open; 3728160: -71.7 ps, -91.4 ns (R43); 16f0395: -53.2 ps, -37.8 ns (R42); 5887ec6: -75.3 ps, -99.9 ns (R41); 81e6770: -21.7 ps (R40); 72bbf7d: -0.1 ps (R23) | R45 at c247615; R43; R42; R41; R40; R23, placement of 0a027c4 |
| Setup at SS, `func400`, after the clock tree | met | -73.1 ps on the placement estimate, -90.6 ns in all, open; hold at FF met with 7,579 delay cells; 3728160: -83.4 ps, -118.2 ns (R43); 16f0395: -68.2 ps, -72.2 ns, hold at FF -41.9 ps (R42, the hold repair stopped at its buffer limit); R26: -26.4 ps (tree T4) | R45 at c247615; R43 at 3728160; R42 at 16f0395; R26, 36f88f4 (routed repair off) |
| Setup and hold at global route, after its repair | met | setup met (+0.002 ps) at SS, hold met by 3.3 ps at FF, no overflow; R34: setup +0.4 ps at SS, hold +1.4 ps at FF, no overflow, 689 hold cells (flow of f1e7edc); R31: setup -64.6 ps at SS, hold -1.5 ps, no overflow (after the slew hook; a fresh route of its database: -147.9 ps, met by a setup repair in a probe) | R26, 36f88f4 (routed repair off); R31, flow of d8a7dab |
| Core insertion delay and skew at SS | 350 ps, 80 ps | routed: 303.0 to 460.5 ps, skew 157.5 ps (FF: 207.0 to 331.2 ps, skew 124.2 ps); R30 routed: 336.2 to 544.8 ps, skew 208.6 ps; R31 at global route: 325.7 to 462.9 ps, skew 137.2 ps; R20 routed: 341 to 587 ps, skew 213 ps | R26, 36f88f4 (routed repair off); R30, flow of da5779e; skew and insertion script; R31, flow of d8a7dab, `make groute-tree` |
| Placed cells | about 50,000 | 103,843 after placement, 116,574 after the tree and the global route's repair | R26, 36f88f4 (routed repair off) |
| SRAM macros | 18 | 18 | R23 |
| Utilization at the floorplan | 48% | 53.3% on the frozen outline (die 301.056 x 294.300 um, core 296.730 x 289.980 um; 18,785 um2 of cells), open: the RTL revisions grew the synthesized cells; 53.4% at 3728160 (18,870 um2), 51.2% at 16f0395 (16,982 um2), 50.9% at 5887ec6 (16,748 um2), 48.8% at 81e6770 (14,952 um2), 47.9% with 72bbf7d's 14,134 um2 | R45 at c247615; R43; R42; R41; R40; CI's synthesis at 202f691 |
| Detailed route | no violation | none, after 8 passes in 1 h 43 min on eight threads; `signoff` routing passes | R26, 36f88f4 (routed repair off) |
| Detailed route of the committed flow | no violation | none, after 8 passes in 1 h 53 min on eight threads | R30, flow of da5779e (routed repair off) |
| One cell in, one out per cycle | 0.999 each | 1.0000, 1.0000; late one-cell packets at one a cycle 1.0000 at every `TICK_SHIFT` (0 of 8,000 cycles with `s_axis_tready` low) | bench `workload` and `tick_shift`, c247615 (CI's dry run at 529c75c) |
| Release to first egress beat | at most 10 cycles, fixed | 4 cycles, jitter 0 | bench `release`, c247615 (CI's dry run at 529c75c) |
| Far rate at four banks | about 0.75 cells a cycle | 0.729 (packets of several cells; 0.754 before the staging run gained its phases for the input order and the merge write, whose second round holds the write channel; whether the drop comes from those phases or from the merge's hold on the issue stage was not traced); one-cell packets 0.124 a cycle, open | bench `staging` at c247615 (CI's dry run at 529c75c); `far_short` at 81e6770 |
| 20 rate switches under traffic | no pulse under 470.588 ps, no cell lost or repeated | 20 switches, no pulse under 470.588 ps, 32,175 of 32,175 cells out, none repeated | R24, RTL adfb186; again in release 1.0 at 41f114e |
| No control output unknown after reset | none | none, both rates (12 checks) | four-state reset script, 72bbf7d |
| RTL coverage | 90% lines and branches | 99.7% lines, 98.7% branches | `signoff` coverage, c247615 (CI's dry run at 529c75c) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20; survivors 4 and 97 sit in the scheduler's cancel terms that c247615 changed, which by reasoning cannot act (signoff/pending, mutant_survivors); 3728160: 29 of 30, 18 of 20 | `signoff` mutants, c247615 (CI's dry run at 529c75c); 3728160 (`make function` at 7676090) |
| SLVT share | at most 32% | 3.11% on the final layout (SLVT share script) | release 1.0 at 41f114e |
| Static IR drop, whole die | at most 3% per rail | 1.51% VDD, 1.67% VSS (`signoff --only ir`, both at the reference-count macro; M8 straps of each rail every lane period); R26's layout: 2.57% VDD, 3.12% VSS | R30, flow of da5779e; release 1.0 at 41f114e |
| Scan chains flushed on the routed netlist | 16 of 16 | 16 of 16 (21,265 scan flops, 2,895 cycles) | release 1.0 at 41f114e, scan shift script |

## Status

Closed:
- The specification, interface, design review and integration notes (doc/),
  with the RTL freeze at c247615. The revision from e82a413 to 72bbf7d admits packets by
  descriptor headroom (design review R23, R34), shows the staging-out head
  burst through a registered head pointer (R30), widens the outstanding-burst
  count, takes a TIMING write at a core reset, and ignores address bits 1:0
  (R44 to R46). An independent review of the changed rules found two serious
  cases, of which one is not in the RTL (R37) and one is open (R38). The
  documents close nine gaps that a reading of the interface left (which
  release time `LATE` judges, the discard's wait, the ports' bounds at a rate
  switch, reserved register bits, when counters count, the idle rule of a
  `TIMING` write, the append under contention, epochs as names).
- The RTL and bench of the revision from 72bbf7d to 81e6770 (design review
  R52 to R69): each of the six defects that tests at the ports found has a
  bench phase that failed before its mend and passes, the late copies behind
  a backlog and into crossed slots pass the strict idle checks, the tick
  count is defined (R65) and the intake closes around a `TIMING` write
  (R69). The revision from 81e6770 to 5887ec6 (design review R60, R70 to
  R72) mends the four defects that tests at the ports found on 81e6770, each
  with a bench phase that failed on it. The timing revision from 5887ec6 to
  16f0395 (design review R73) keeps the behaviour, with an assertion on each
  changed term. The revision from 16f0395 to 3728160 (design review R74 to
  R77) mends the four defects that tests at the ports found on 16f0395,
  each with a bench phase that failed on it. The revision from 3728160 to
  c247615 (design review R78, R79) mends the two cases that tests at the
  ports found on 3728160, each with a bench phase that failed before its
  mend. Its layout is open (R45).
- The outline, fixed in the flow settings at the frozen die and core, which
  the floorplan check in CI compares with the placed design (design review
  R58); the locked limits bound the die's width and height.
- The pending rows of `slack`, `electrical` and `clocks` are keyed on the
  items that fail in release 1.0's whole run, each with its figure, so a new
  miss of those checks fails a run. R30's output hold miss in `shift` and its
  capacitance misses have no row: they would fail a whole run on that layout.
- The two Murphi models and their eighteen broken copies (`make model`,
  `make model-faults`), brought up to the write tick and jump rules of
  5887ec6; the pipeline model has no store of waiting packets and no queue,
  and still counts the skid register that 3728160 removed.
- The full-size RTL with four banks and 18 macros, and its self-checking
  bench, whose twelve runs pass under `signoff`, with mutants and coverage in
  CI.
- The rate-switch and four-state reset scripts, each shown failing on a bad
  input.
- The flow from the RTL to GDS in one command (`make finish`; `make signoff`
  adds the views, `signoff` and the own checks), each stage rerun only when
  its inputs' content changes.
- The hand-off views (`make views`: GDS, LEF, netlist, SPEF, SDC and Liberty
  of each mode at SS, TT and FF, each in a session of its own corner), built
  from R26's final database; the LEF and Liberty are committed in `views/`.
- R22: with the extraction in a session of its own, R20's DEF keeps the
  router's patches and its GDS passes `signoff`'s lvs check.
- R26: the detailed route ends with no violation, and `signoff`'s routing,
  drc and lvs checks pass on its layout, after the power via stacks were cut
  to six rows (M6 pads under the 640 nm limit) and the clock rule was held to
  double spacing at the layers' own width (runs/r26_closure_pass.rst).
- R30: the committed flow's layout routes with no violation, and `signoff`'s
  routing, drc, lvs and ir checks pass on it (runs/r30_full_pass.rst).

Open (signoff/pending lists each with its figure and cause):
- The clock tree. R26's routed tree gives 303.0 to 460.5 ps of insertion and
  157.5 ps of skew at SS against 350 and 80, and no tree of R23 met them at
  global route. The hook's own tree took 40 to 60 ps off the tree builder's,
  but the root net across the die and the unit gate clones behind slow leaf
  nets stay over budget (runs/r23_trees.rst, the specification's insertion
  delay budget). R30's tree, weighed by registers with leaves cut at 20 um,
  is worse on routed wires (336.2 to 544.8 ps, 208.6 ps of skew): equal
  register counts leave each level's loads unequal, and the root net still
  spans 281 um from one buffer (runs/r30_full_pass.rst). R31 took R26's
  tree again: 325.7 to 462.9 ps and 137.2 ps of skew on the global route's
  parasitics, where from the third level down the latest branch drives 42
  to 184 um a level and the earliest 7 to 46 um, and four macro clock
  buffers load the latest branch's second level. Delay chains ahead of the
  early leaves, balanced on the placement estimate (trial R32,
  runs/r32_leaf_balance_trial.rst), took the skew there only to 124.2 ps and
  the latest register to 489.0 ps, and stay off.
  Macro tap buffers and BUFx16f on the long nets (trial R33,
  runs/r33_tree_trial.rst) gave 334.5 to 473.0 ps and 138.5 ps: the long
  nets are slow by their wires, and the root net's route alone moved the
  latest register by 35 ps between global routes of one placement, so the
  next tree change must shorten and widen the upper levels' wires.
- Routed timing of R26 (runs/r26_closure_pass.rst): setup -88.4 ps at SS,
  on input paths into the staging-in and ingress registers that carry the
  hold repairs' delay cells, and output setup -35.4 ps; hold -7.2 ps at FF;
  slew on 174 pins. The routed-database repair routed clean twice on R26 and
  took slew misses to 35 pins, but lost setup both times (-270.7 ps with HB
  delay cells as wire buffers, now barred; -131.6 ps when its hold repair,
  timing the changed nets without wires, delayed a port net ahead of the
  ingress gate enables), so its repairs stay off. R30 (runs/r30_full_pass.rst)
  misses setup by 236.5 ps at SS and hold by 27.0 ps at FF, behind hold delay
  cells of the tree's and the global route's repairs that drive long routed
  wires (120 pins over the slew limit, 6 over the capacitance limit). Its
  routed repair, with a setup margin for the hold repair, took setup on its
  own extraction to -117.4 ps, but its detailed route stalled at 423
  violations, so the repairs stay off. On R31's global route the misses
  lay on repair buffers that drive long, resistive nets and on tree skew,
  not on hold cells, and a setup repair that keeps every buffer met setup
  there with hold unchanged (a probe, runs/r31_full_pass.rst); the global
  route's hook now runs it, not yet in a flow stage. For R30's stall, the
  routed change's detailed route now routes the nets that its markers name
  again, in up to three rounds, and its legalization pads the new cells
  (commit 71ab29c; not yet run, since the repairs stay off).
- Port-register skew (clocks): R26's registers on port paths lie up to
  87.7 ps from the mean arrival against 47.1 ps (405 of 4,723 over at SS),
  the ingress and staging-in registers along the die's edges; eight arbiter
  clock pins see 130.8 ps of slew at TT against 60 (R20: 155.9 ps). Tree
  settings that weigh the groups by their registers and cap the leaves' span
  took the port registers over the limit from 580 to 108 at global route, but
  cost setup at the egress gate enables (R27, runs/r27_tree_trial.rst).
  With the input port buffers seated at their pins, each enable tree's top
  buffer at its driver and clock delay buffers on gates whose enables still
  missed, setup at global route came back to -0.020 ps with 121 port
  registers over at that stage and hold -2.1 ps at FF (R28,
  runs/r28_enable_trials.rst). On R30's routed layout, with all of them on,
  signoff's clocks check found 1,215 port registers over 47.1 ps (worst
  87.6 ps) and 1,219 clock pins over 60 ps of slew at TT (worst 85.2 ps):
  worse than R26, so the global route's estimate misjudged that tree. The
  committed flow has these settings on since R30, and builds R30's layout;
  release 1.0 (41f114e) builds R26's with them off. Since d8a7dab the flow
  takes R26's tree again with R30's grid and pads (R31: 812 port registers
  over at SS on the tree stage's placement estimate, R30's tree 87).
- Supply drop on R26's layout (release 1.0): VSS 3.12% at the
  reference-count macro on the south edge. The committed flow's grid, with
  M8 carrying each rail every lane period, passes signoff's ir check on
  R30's routed layout (VDD 1.51%, VSS 1.67%), and its pending row is gone.
- Run time: on this machine a full pass does not fit in one session with
  the sign-off checks it needs. R34's global route stage took 1 h 42 min
  and its detailed route's first two passes 2 h 9 min; holding back half
  of M2 in the global route cut the first pass's violations from R30's
  58,244 to 46,066 (runs/r34_full_pass.rst). Each stage starts again from
  the last stage's database (`make grt` keeps the global route's).
- The rtl check: a fault of the command, which does not follow registers
  that synthesis merges or recodes (pending row with a 'tool:' reason).
  Tried again with signoff 1.6d on R31's placed database, before any tree
  hook: the same 5,438 of 21,317 registers and 173 macro inputs differ as
  on R26's final netlist, so the differences come before the tree and the
  route. A try on R31's tree stage's database stopped where the tree hooks
  give a cell and a net one name, which the routed-database stage renames.
  A try on R42's placed database of 16f0395 found 5,533 of 21,594 registers
  and 250 macro inputs differing, with the store's entries, which synthesis
  names by number, among the registers without a partner.
- One-cell far packets at line rate are taken at 0.124 packets a cycle
  (design review R38, bench run `far_short`, which fails and is kept out of the
  CI runs).
- Placed cells are about twice the plan's estimate (runs/r01, runs/r19).
- The layout of the frozen revision (R45, runs/r45_revision_pass.rst) is
  not finished: its placement ends at -71.0 ps of setup at SS and its tree
  stage at -73.1 ps with hold at FF met; its global route ended with no
  overflow, and its repairs, whose setup repairs now take the worst tenth
  of the failing endpoints, were running when this README was written, and the detailed route (about three hours
  or more at this size), the views and the whole `signoff` run are still to
  come. The layouts of the earlier revisions
  stop short of the detailed route: R43 (3728160) after its clock tree, R42
  (16f0395) in its global route's setup repair, R41 (5887ec6) at its
  placement and R40 (81e6770) at its global route. So every routed figure
  above comes from 72bbf7d, the port defects' mends since then (among them
  the descriptor store's deadlock, c92d889 and 6aa5d99) are not laid out or
  signed off, and the committed views in `views/` are R26's, whose LEF has
  a die of 293.760 um where the frozen outline has 294.300 um.
- A packet whose last beat comes 13 to 15 cycles before its due cycle, behind
  far packets issuing from the queue, is filed as late at the tick stage,
  joins the back of the queue and leaves about 50 cycles after its due cycle
  while the egress idles (`late_behind_far`, a bench run that fails on
  c247615 and is kept out of the CI runs). This breaks the specification's
  append bound of 12 cycles after the last beat; it was found after the
  freeze and is not mended.
- A near packet due soon still waits behind a packet from the queue that the
  descriptor cache, the far lists' merge hold or the write stage's ready
  holds in the issue stage (`near_behind_stalled_queue`); no bench phase
  measures it.
- The revisions' logic raised the starting utilization on the frozen outline
  to 53.3% against 48% (`floorplan_utilization`, which the floorplan check
  reports as open): the revision from 81e6770, whose largest part is the
  waiting store of 32 packets, added about 1,800 um2 of cells to 81e6770's
  14,952 um2, the timing revision 234 um2 more, and the queue of late, far
  and discarded packets 1,888 um2 at 3728160.
- The twelve runs pass at the bench's seed 1. Of other seeds tried on the
  revision (`bench_other_seeds`), staging fails at seeds 13 and 70, where a
  returned packet waits about 20 cycles for its link entries in a bank that
  four units hold in turn, which the specification allows under bank
  contention while the bench's reference does not, and descriptor_wait at seeds 3, 9 and 10, on its bound of 16
  cycles for an ingress stall during a walk, which the egress's hold of one
  bank for 15 or 30 cycles exceeds, as it does with 16f0395's RTL.
- Five mutants survive the draw of c247615 (signoff/pending,
  mutant_survivors): 18 and 92, as on earlier freezes, 96, which is
  equivalent by the store's select terms, and 4 and 97 in the scheduler's
  cancel terms for a copy waiting to issue, which by reasoning cannot act
  while the bound holds; no phase answers them. The hold that a copy in the
  lookup stage puts on the close of the slot in service is reached by no
  run.
- A bench draft of far packets at `TICK_SHIFT` 0 with delays of 200 to 320 cycles, above the rated far rate, idled the egress and sent far copies out of order. It was put down to traffic that the reference does not model and dropped, but a far packet that waits in the issue stage for a far-list shift could also hold back the near packets behind it; this is not yet decided.
- The running-status synchronizer of the low branch misses hold by
  100.5 ps at FF in `func100` (design review R51). A false path hid it, and
  the rate-switch script shows that a capture one edge early corrupts
  traffic (tests/cases/rate_switch/running_sync_lo_early.patch). The tree
  stage pads the path with delay cells (`CLOCK_RUNNING_PAD_COUNT`); with
  three, R30 meets that hold by 3.9 ps at FF (`signoff --only slack`). The
  pads are do-not-touch, so the global connections skip their supply pins
  (ODB-0383); the finish stage connects them and fails on any supply pin
  still open.
- The `core_reset` bench run failed on both netlists from one random start
  (gatesim) in release 1.0, at the backlog weakness that the revision mends;
  no gate-level run of the revision exists yet.

## Using the repository

You need the installed tools of this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the sign-off command `signoff`, which judges every result.
`make model` also needs Rumur (`apt-get install rumur`).

The test command, which CI runs, is `make ci`. From a clean clone with an empty HOME it passed in 16.6 minutes on 15 threads (commit ef11236), in 21.7 minutes on six (b69ceff), in 40.1 minutes on four beside a detailed route (998ad5d), in 17.2 minutes on eight (8d3cd87), in 14.7 minutes on 15 (cfbbd4e), in 18.2 minutes on 15 beside four `signoff` checks (da5779e), in 36.3 minutes on 15 beside a flow run on eight (d8a7dab, on a new machine), in 33.2 minutes on 15 there (f3527e3), in 18.6 minutes on 15 beside a flow run on eight (4a85a32), in 16.1 minutes there (df6db99), in 23.6 minutes on 15 (b0d3a6e, the freeze at 5887ec6), in 53.1 minutes on six beside a flow run on eight (b22777d, the freeze at 16f0395), and in 47.1 minutes on six beside the same flow run (b7556af, with the four new bench phases). A dry run at e7d11fb, the freeze at 3728160, on six threads beside a probe, passed in 67.4 minutes (coverage 99.7% and 98.7%, mutants 29 of 30 and 17 of 20); the commits after it change only documents and run records. A dry run at 529c75c, the freeze at c247615, on six threads beside a layout on eight, passed in 88.2 minutes (coverage 99.7% and 98.7%, mutants 28 of 30 and 17 of 20); the commits after it add the bench run `late_behind_far`, which is not among CI's runs, and change documents and run records. It runs the bench, coverage and
the mutants under `signoff`, synthesizes and places the design, runs
`signoff`'s early checks on the placed database, and checks the floorplan rules.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the bench on the RTL under `signoff` |
| `make model` | the Murphi models of the protocol and the enqueue pipeline |
| `make synth`, `floorplan`, `gplace`, `place`, `groute`, `cts`, `grt`, `route`, `eco`, `eco-route`, `finish` | the flow, one stage at a time (`groute` is the look-ahead route of the placed design; `grt` the global route of the design with its tree and its repairs, `route` the detailed route; `eco` repairs the routed database and routes the change globally, `eco-route` routes it in detail and renames) |
| `make early` | `signoff`'s early checks on the placed database |
| `make scan-shift`, `slvt-share`, `skew-insertion` | the project's own layout checks; each has a `-selftest` target that shows it failing on a bad input |
| `make bumps` | writes the bump list and the sign-off configuration's power sources from the floorplan |
| `make routed-picture` | draws the routed layout from the final database |
| `make views` | builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) from the final database under `build/views/`; `make views-copy` copies the built LEF and Liberty into `views/` for committing |
| `make groute-tree` | routes the design with its clock tree globally, reports the tree stage by stage and the slack on the route's parasitics, and draws its congestion map |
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
| `scripts/` | the project's own checks (rate switch, four-state reset, floorplan, scan shift, SLVT share, skew and insertion delay), the bump plan, the views and the pictures |
| `signoff/` | the sign-off configuration, the locked limits and open items |
| `views/` | the committed LEF and Liberty views, which `make views` rebuilds and `signoff` compares |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs that show each own check failing |
