R26: the first closure pass, with the grid, the clock rule and the routed repair changed
=========================================================================================

The frozen RTL (72bbf7d) with the flow of commit 36f88f4, built from an empty
build folder on a new machine: ``make floorplan``, ``make place`` and
``make finish`` on eight threads (the pinned count), each stage rerun only
when its inputs' content changes. Three changes against R25, each at a cause
that R25's checks showed:

* The power grid's via stacks from M5 to M8 have six rows of cuts at most.
  Under the 2 um M8 straps each stack had M6 pads 1.974 um tall (6,826 on the
  floorplan, counted on the database), and the kit's deck allows M6 no more
  than 640 nm across its direction (M6.W.2, 537 markers on R25). With six rows
  the tallest pad is 0.454 um.
* The clock trunk and the first two levels of the core tree keep double
  spacing but the layers' own width. R25's double-width rule gave widths that
  are even multiples of the minimum and bends (M4.W.3 to M7.W.3, M4.AUX.3,
  M5.AUX.3), and the router's 111 rect-only markers on the same nets.
* The routed-database change repairs slew, setup and hold on the extracted
  wires and routes the change in detail (its first try since R21, now with
  the extraction in a session of its own, as R22 found necessary).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 4 min
     - as R25 (101,699 cells, 21,301 flip-flops)
   * - Floorplan, pins, placement
     - 18 min
     - 103,843 placed cells (16,166 um2), 50.3%; setup at SS -0.5 ps after
       the placement's repair; hold at FF -10.2 ps before the tree
   * - Clock tree and its repair
     - 27 min
     - 1,858 unit gate clones, 1,954 buffers on 65 gate enable nets, 852 tree
       buffers for 11,897 sinks (about 23 a leaf), 6,104 hold cells; 114,907
       cells (17,910 um2, 52.4%), 2.9% SLVT; on the placement estimate setup
       at SS -26.4 ps (TNS -0.65 ns), hold at FF met; the registers' mean
       arrival 368.2 ps at SS (R25: 356.2)
   * - Global route and its repair
     - 39 min
     - no overflow, 1,820,252 um of wire; 110 buffers on 74 slew nets; setup
       repair on 1,725 endpoints left +0.002 ps at SS; hold at FF met by
       3.3 ps, short of the 10 ps margin; 116,574 cells
   * - Detailed route
     - 1 h 43 min
     - 56,612 violations after the first pass (31 min), 11,684 after the
       second (35 min), then 9,450, 429, 45, 6, 4 and **0 after the eighth
       pass**; peak 44.3 GB; 1,558,074 um of wire, 1,540,540 vias
   * - Routed-database change, repairs on
     - 5 min and 47 min
     - see below: setup -90.3 to -270.7 ps; not kept
   * - Routed-database change, report only, and finish
     - 20 min
     - 116,574 cells (18,084 um2, 52.6%), 7,521 hold cells, 3.1% SLVT;
       flow's final report: setup -79.3 ps at SS (TNS -6.15 ns), hold -9.6 ps
       at FF and -3.1 ps at SS

For the first time the router ends with no violation, in eight passes and
1 h 43 min against R25's 116 after sixteen passes and 1 h 55 min: the
rect-only markers went with the double-width rule. The first pass still
finds 56,612 violations (R25: 63,177), mostly on M2, and the first two passes
take an hour.

The routed-database change with its repairs on
-----------------------------------------------

On the extracted wires of the detailed route (``make eco``, its own
lines):

.. code-block:: text

   eco: before setup_wns_slow_ps -90.3
   eco: before hold_wns_slow_ps -15.2
   eco: before hold_wns_fast_ps -20.0
   [INFO RSZ-0034] Found 128 slew violations.
   [INFO RSZ-0038] Inserted 114 buffers in 124 nets.
   [INFO RSZ-0094] Found 252 endpoints with setup violations.
       final | ... |   10.048 | ... | u_stage_out.room_q$_SDFF_PN1_/D
   [INFO RSZ-0051] Resized 259 instances: 39 up, 0 up match, 0 down, 220 VT
   [INFO RSZ-0046] Found 288 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 243 hold buffers.
   eco: new_cells 363
   eco: changed_cells 613
   eco: rerouted_nets 1323

The detailed route of the 1,323 changed nets ended clean (10,105 violations
after its first pass, then 730, 439, 5 and 0, in 47 minutes at 43.6 GB), so
the two million violations of R21 are gone with the database that R21 wrote
after extraction. But the extracted slack after it was worse:

.. code-block:: text

   eco: after setup_wns_slow_ps -270.7
   eco: after hold_wns_slow_ps 5.1
   eco: after hold_wns_fast_ps -25.4

The worst path after the change, from ``s_axis_tdata[117]`` into the
ingress register ``entries[1].data_q[117]``, shows the cause: the slew
repair drove the port's 43.4 fF wire with an ``HB1xp67`` delay cell
(``wire43458``: 843 ps of slew, 289.7 ps, and 147.9 ps more in the wire to
the next pin). The stage frees the HB cells for the hold repair, and the
resizer takes them for buffers in the slew and setup repairs too, which the
placement hooks avoid by barring them. The stage now bars the HB cells until
the hold repair (design review R49). That database was not kept: the
layout of this run is the detailed route with the change in report-only
mode, so that each figure below comes from the committed settings.

A second try on the same detailed route, with the HB cells barred until the
hold repair (design review R49), repaired 128 slew nets with 108 buffers (no
delay cell), resized 273 cells (230 threshold swaps) and added 244 hold
cells, rerouted 1,334 nets clean in a detailed route of its own (9,761
violations after the first pass, none after the last), and gave:

.. code-block:: text

   eco: after setup_wns_slow_ps -121.8
   eco: after hold_wns_fast_ps -25.4
   final: setup_tns_slow_ps -15808.8

The worst path now runs from ``s_axis_tvalid`` into the ingress gate
enables (``u_gate_intake`` clones): the hold repair put an ``HB4xp67``
(127.4 ps at SS) right behind the port buffer, on the net that also starts
the gate enables' buffer tree. The repairs time the changed nets without
wires (the resizer's EST-0027), so the hold repair saw setup room there that
the routed wires do not give, and hold at FF still misses by 25.4 ps at the
staging-in registers. The next try gives the hold repair a setup margin
of its own. Both tries are kept out of the layout: the committed settings
leave the repairs off, and R26's figures below are those of the route
without them.

``signoff --only slack,electrical`` on that second try's layout (its own
output folder):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 603 s
           fail slew/func400/SS: 35 pins over; worst u_ingress.entries[1].data_q[142]$_DFF_P_/D 0.513 ns (at most 0.32)
   OPEN  slack        61 of 69 items passed, 605 s
           fail setup/func400/SS: -0.13156 ns, s_axis_tvalid to u_ingress.entries[1].u_gate_intake.u_cell_clone59/ENA; 342 of 47247 endpoints miss, by 15.8 ns in all
           fail output_setup/func400/SS: -0.040714 ns; 49 of 1280 endpoints miss
           fail hold/func400/FF: -0.019781 ns, stg_rd_data[468] to u_stage_in.entries[1].data_q[468]$_DFF_P_/D; 11 of 47229 endpoints miss

The repair takes the slew misses from 174 pins to 35, but costs 43 ps of
setup and 12.6 ps of hold against the route without it.

Worst paths of the routed layout
--------------------------------

The flow's final report, on the extracted wires read for each corner. The
worst path runs from ``stg_rd_data[434]`` into the staging-in register
``entries[1].data_q[434]``:

.. code-block:: text

   349.6  reference clock pin (the registers' mean arrival)
   470.6  input budget, 50% of the period
    84.0  hold36172 BUFx2 driving 22.1 fF
   230.2  hold42157 HB4xp67
    44.1  input1185 BUFx2 (the port buffer)
   117.9  hold36173 HB4xp67
   351.5  capture clock arrival
   -79.3  slack (VIOLATED)

Three delay cells (432 ps at SS) sit on this input path: the hold repairs of
the tree and the global route put them there to meet hold at FF against the
staging-in registers' clock. The next worst endpoints are the ingress
``in_lk_data[3]`` (-67.5 ps), bank 2's link memory write data (-54.2 ps),
bank 3's stage-in gate enables (-47.3 ps) and ``stg_wr_data[118]``
(-44.4 ps). On port paths, setup and hold pull against each other when the
capture register's clock is not at the mean arrival that the budget counts
from, so the port-register skew of the clocks check is the cause to take on
first (below).

Port registers against the mean arrival
---------------------------------------

On this run's global-route database (placement estimate, SS, ``func400``),
the registers of the port paths, 4,719 of them, lie from -60 to +89 ps
about the mean of all registers' arrivals (369.8 ps), outside the clock
switch's synchronizers. 2,286 lie between +20 and +40 ps, and 521 are more
than 47.1 ps late (5% of the period, the clocks check's bound): 233 in the
ingress, 139 in the staging-in unit and 132 in the staging-out unit, all
along the die's edges, where the tree's first levels run longest; 78 are
more than 47.1 ps early. The tree balances levels, not arrivals, and the
port registers gain nothing from the macros' lead correction. The next tree
hangs the port registers, in groups of their own, on a buffer fed from the
tree net whose arrival puts them at the mean, as the hook already does for
each macro. The probe script that gave these figures was run by hand and is
not committed.

Sign-off checks on this layout
------------------------------

``signoff run signoff/tigress_pb.toml --only ...`` with signoff 1.6d, each
with its own output folder, four runs side by side on the layout of this run
(the routed-database change in report-only mode):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 306 s
   FAIL  drc          3 of 4 items passed, 1279 s
           fail pending/*: nothing fails under the pending row tigress_pb:drc: remove the row
           note: the deck ran on 186 of the die's 930 windows; --seed draws others
           note: 86727 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  routing      6 of 7 items passed, 1828 s
           fail pending/*: nothing fails under the pending row tigress_pb:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  parasitics   3 of 3 items passed, 1291 s
   OPEN  electrical   10 of 19 items passed, 1291 s
           fail slew/func400/SS: 174 pins over; worst place30110/A 0.4728 ns (at most 0.32), input203/A 0.469 ns
           fail slew/func400/TT: 80 pins over
           fail slew/func400/FF: 134 pins over
   OPEN  slack        64 of 69 items passed, 1295 s
           fail setup/func400/SS: -0.088361 ns, stg_rd_data[434] to u_stage_in.entries[1].data_q[434]$_DFF_P_/D; 259 of 47247 endpoints miss, by 5.219 ns in all
           fail output_setup/func400/SS: -0.035394 ns, u_stage_out.read_copies[0].pointer_q[0]$_SDFFE_PN1P_/QN to stg_wr_data[118]; 42 of 1280 endpoints miss
           fail hold/func400/FF: -0.007189 ns, u_stage_in.entries[1].data_q[108]$_DFF_P_/QN to u_stage_in.entries[1].data_q[467]$_DFF_P_/SI; 12 of 47229 endpoints miss
   PASS  corners      14 of 14 items passed, 1295 s
   OPEN  ir           1 of 2 items passed, 1615 s
           pass drop/VDD: 2.187 % (at most 3), 15.3 mV at u_calendar.u_sram.u_macro (142.42, 19.104)
           fail drop/VSS: 3.3213 % (at most 3), 23.2 mV at u_refcount.u_store.u_macro (176.98, 16.08)
           note: static, with ideal supplies: VDD at the 288 points of power.sources; VSS at the 288 points of power.sources

The electrical and slack checks fail the same items in ``func100`` and
``shift``; in ``func100`` setup passes, since the APB scan chain's ports are
now timed on the APB clock (commit 998ad5d), where R25 missed by 202.7 ps.

The drc and routing checks fail only on their own pending rows, which are
removed: **the kit's deck finds no rule that stock blocks keep (in the 186
windows it drew), and the routing check finds no marker.** R25's 537 M6.W.2
markers went with the shorter via stacks, and its width, bend and rect-only
markers with the double-width rule. The lvs check passes, as on R22 and R25.

The supply drop on VDD passes for the first time (R20: 4.17%); VSS misses at
3.32% at the reference-count macro on the south edge, which lies 16.9 um
from the nearest VSS pad and 11.2 um from the nearest VDD pad, since each
VSS pad sits three lane periods up and to the right of its cell's VDD pad.
With the six-row stacks, VDD keeps 0.8 points of margin. Both rails' worst
points are south macros, each 3 mW.

Slew misses fell from 348 pins to 174 without the routed repair: the worst
are a placement buffer's input (``place30110/A``) and the ingress port
buffer ``input203``, which drives the long wire from its port.

The clocks check ran beside a second try of the routed repair, in 62
minutes:

.. code-block:: text

   OPEN  clocks       14 of 21 items passed, 3702 s
           fail port_skew/func400/SS/clk_line_hi: 0.087712 ns (at most 0.047059), u_ingress.entries[0].data_q[391]$_DFF_P_/CLK at 0.4215, mean 0.3338; 405 of 4723 port registers over
           fail port_skew/func400/TT/clk_line_hi: 0.077066 ns (at most 0.047059); 347 of 4723 port registers over
           fail port_skew/func400/FF/clk_line_hi: 0.072305 ns (at most 0.047059); 318 of 4723 port registers over
           fail port_skew/func100/SS/clk_line_lo: 0.087713 ns (at most 0.077576); 113 of 4723 port registers over
           fail slew/func400/TT: 130.8 ps (at most 60), u_arbiter.si_rotation_q[1]$_SDFFE_PN0P_/CLK; 8 of 21301 pins over

The port registers lie up to 87.7 ps from the mean (R20: 155.9 ps), and the
worst are the ingress and staging-in registers that the global route's
estimate already showed late. Eight register clock pins in the arbiter see
130.8 ps of slew at TT against 60.

The own skew and insertion script (``scripts/skew_insertion/run.sh`` on the
final database with its SPEF, one corner a session, 104 s):

.. code-block:: text

   mode     clock        corner registers  macros  ins_max  ins_min ins_mean    skew    lead  verdict
   func400  clk_line_hi  slow       21201      20    460.5    303.0    359.6   157.5    36.9  FAIL
   func400  clk_line_hi  fast       21201      20    331.2    207.0    249.1   124.2    24.9  FAIL
   func100  clk_line_lo  slow       21201      20    461.4    303.9    360.4   157.5    36.9  FAIL
   shift    scan_clk     slow       21201      20    458.4    300.9    357.5   157.5    36.9  FAIL

The routed tree keeps 157.5 ps of skew at SS against 80 (R20: 213) and
reaches 460.5 ps against 350; the macros lead the registers' mean by
36.9 ps.

What did not run: the whole ``signoff`` run, the views of this layout (the
committed views are R25's) and the rtl check.

The congestion map of the design with its tree (``make groute-tree`` on
this run's build, 10 minutes on four threads): no overflow after its rounds
(R25: 15), with M2 at 32.2%, M3 35.6%, M4 26.8%, M5 17.3%, M6 26.2% and M7
6.6% of their capacity. The picture below is the flow's map reduced to 800
pixels and 128 colours by ImageMagick's ``convert``; the routed picture is
the flow's own.

.. image:: r26_routed.png

.. image:: r26_congestion.png
