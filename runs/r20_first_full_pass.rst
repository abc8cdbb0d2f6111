R20: the first full pass to GDS
===============================

The frozen RTL of commit e82a413, built from an empty build folder with the
flow of the commits named in each stage: the placement and the tree of commit
ab47ca9 (flow as at 651e665), the route of commit 25f4207 (sixteen router
passes, one antenna round), and the routed-database change (without repair)
and finish of commit 4501161. Eight threads to the tree, twelve for the route (alone on the
machine) and the finish, ``make cts``, ``make route``, ``make eco``, ``make finish``.

Placement
---------

Synthesis and placement gave R19's figures to the digit (102,327 cells after
synthesis; 103,279 placed, setup at SS -0.4 ps after the placement's repair
step and -58.5 ps before it), so the flow repeats at a fixed thread count.

Clock tree
----------

Thirty-seven minutes, with the port-clocked registers gathered by the port
buffers (651e665).

.. code-block:: text

   [INFO RSZ-0094] Found 917 endpoints with setup violations.
          0* | ... | -423.946 | ... | 917 | u_egress.u_gate_out_data.u_cell_clone42/ENA
       final | ... |  -15.791 | ... | 170 | u_stage_out.u_gate_channel.u_cell_clone2/ENA
   [INFO RSZ-0046] Found 7742 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4928 hold buffers.
   cts: cells 115403
   cts: cell_area_um2 17897.9
   cts: utilization_pct 52.4
   cts: hold_delay_cells 7066
   cts: slvt_pct 4.8
   cts: setup_wns_slow_ps -15.8
   cts: setup_tns_slow_ps -982.7
   cts: hold_wns_fast_ps 0.0

Hold repair closed every endpoint at FF within its share of 5% new cells. Its
first worst endpoint was the clock switch's running-status synchronizer at
-178 ps, which R18's repair had left at -55 ps when its share ran out. The
step leaves 7,066 HB cells, 4,928 of them inserted by the hold repair; its log
does not say which step placed the other 2,138.

After the tree 181 endpoints miss setup at SS by up to 15.8 ps. The worst is
``stg_wr_ready`` into the clones of the staging-out channel gate, whose
enable follows the port's ready (the same kind of path that the ring of
e82a413 took off the output gate), then the staging write data outputs (up to
-4.5 ps, behind the port budget) and single paths in the ingress and enqueue:

.. code-block:: text

   867.4  input external delay (470.6 ps after the mean arrival)
   951.9  stg_wr_ready (in), 26.9 fF
   1205.4 u_stage_out.u_gate_channel.u_cell_clone2/ENA, through seven cells
   1228.3 the clone's clock, 315.4 ps, less 28.2 ps of uncertainty
   -15.8  slack, after 38.7 ps of gate setup

The skew and insertion script on this tree (placement parasitics):

.. code-block:: text

   mode     clock        corner registers  macros  ins_max  ins_min ins_mean    skew    lead  verdict
   func400  clk_line_hi  slow       21229      20    482.3    336.9    396.5   120.9    49.9  FAIL
   func400  clk_line_hi  fast       21229      20    340.8    223.0    263.9   100.5    34.1  FAIL
   func100  clk_line_lo  slow       21229      20    482.5    337.1    396.7   120.9    49.9  FAIL
   func100  clk_line_lo  fast       21229      20    341.0    223.1    264.0   100.5    34.1  FAIL
   shift    scan_clk     slow       21229      20    480.4    335.0    394.6   120.9    49.9  FAIL
   shift    scan_clk     fast       21229      20    340.1    222.3    263.2   100.5    34.1  FAIL

The latest registers are bank 0's input data register (482 ps at SS); the macros lead the registers' mean by 42
to 60 ps. Skew and insertion are worse than R18's (98.5 and 452 ps).

Global route
------------

Eleven minutes, with no overflow after nine extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1583276        462892           29.24%             0 /  0 /  0
   M3             2056129        659181           32.06%             0 /  0 /  0
   M4             1634449        427322           26.14%             0 /  0 /  0
   M5             2037618        366745           18.00%             0 /  0 /  0
   M6             2096615        522714           24.93%             0 /  0 /  0
   M7             1398252        103334            7.39%             0 /  0 /  0
   Total         10806339       2542188           23.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1726353 um
   [INFO ANT-0002] Found 0 net violations.

Congestion map
~~~~~~~~~~~~~~

The route stage's global route leaves no picture, and the look-ahead route
of the placed design stopped (below), so ``make groute-tree`` routed the
design with its tree globally once more, with the look-ahead's settings, and
drew its congestion map (13 minutes, no overflow):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1583276        460477           29.08%             0 /  0 /  0
   M3             2056129        654193           31.82%             0 /  0 /  0
   M4             1634449        420325           25.72%             0 /  0 /  0
   M5             2037618        357237           17.53%             0 /  0 /  0
   M6             2096615        527620           25.17%             0 /  0 /  0
   M7             1398252        104405            7.47%             0 /  0 /  0
   Total         10806339       2524257           23.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1712077 um

Its figures differ a little from the route stage's own (1,726,353 um), whose
global route the route stage's settings drive. The GUI warns that the heat
map has no data (GUI-0066) before it draws it; a map drawn from the saved
database with only the macros and the heat map shown is the same picture, so
the colours are the heat map's.

.. image:: r20_congestion.png
   :alt: Congestion map of R20 after the clock tree
   :width: 600

The macros and the channels between them are red, since the macros block the
lower layers. Among the cells, the column between the two western data
macros and the logic just south of the large macros are the most used.

Detailed route
--------------

Two hours and 48 minutes on twelve threads after nine minutes of pin access,
with a peak of 46.2 GB (the machine has 47 GB and a 16 GB swap file was added
for the run). The violations after each of the sixteen passes:

.. code-block:: text

   61926  13096  10889  651  48  9  9  3  3  3  3  3  3  3  3  3
   Viol/Layer          M4
   Rect Only            3
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0267] cpu time = 29:44:38, elapsed time = 02:47:32, memory = 37235.53 (MB), peak = 46164.91 (MB)

The first pass's violations were mostly on M2 (17,478 end-of-line keep-outs,
7,892 rechecks, 5,884 shorts), where the cells' pins are reached, although the
global route used only 29% of M2. The three left are on one M4 shape of the
clock trunk net ``clock_trunk30299`` at (142.5, 38.2) um, near the south clock
pins. No antenna violation was found, so the antenna round did not run.

Routed-database change
----------------------

The stage ran with both repairs off (commit 4501161), so it extracted the
wires, reported the slack, renamed the 18 macro clock nets that shared their
buffers' names (design review R31) and wrote the database:

.. code-block:: text

   eco: before setup_wns_slow_ps -103.6
   eco: before hold_wns_slow_ps -61.4
   eco: before setup_wns_fast_ps 85.4
   eco: before hold_wns_fast_ps -92.2
   eco: renamed_nets 18

Finish
------

Twenty-five minutes to the GDS (190 MB) and the final report, on extracted
parasitics read for each corner:

.. code-block:: text

   final: cells 115403
   final: utilization_pct 52.4
   final: setup_wns_slow_ps -103.6
   final: setup_tns_slow_ps -20509.7
   final: hold_wns_slow_ps -61.4
   final: hold_wns_fast_ps -92.2
   final: hold_tns_fast_ps -19675.8

Setup at SS lost 88 ps between the tree's estimate and the extracted wires.
The worst setup endpoints are spread over the units: the egress output and
FIFO registers (-103.6 and -96.1 ps), the staging request epoch (-80 ps), the
data macros' addresses (-80 ps), the staging-in gate clones' enables (-72 ps)
and the calendar's service tail (-66 ps).

Hold at FF misses by up to 92 ps where the ingress write register feeds bank
0's input data register. The extracted tree clocks the capture 155 ps after
the launch, where the tree step's estimate had left the path met without a
delay cell:

.. code-block:: text

   281.3  clock network delay (propagated), u_ingress.in_wr_data[481]
   330.1  bank[0].u_bank.in_data_q[481]/D, through one inverter
   435.9  clock network delay (propagated), bank[0].u_bank.in_data_q[481]
   -92.2  slack, after 8.0 ps of uncertainty, 26.0 ps of pessimism removed and 4.4 ps of hold

So the extracted clock wires are much slower than the tree step's estimate
(M5's resistance for every clock wire), and the skew that the skew and
insertion script measures on the placement estimate understates the routed
tree's. The next pass needs the tree judged on routed clock wires, the hold
repair of the routed-database change, and setup margin at placement and the
tree for the wire delay that the estimate leaves out.

.. image:: r20_routed.png
   :alt: Routed layout of R20
   :width: 600

The routed layout, drawn by ``make routed-picture`` from the final database:
cells, macros and signal wires, without the supply grid.

Sign-off
--------

First attempt
~~~~~~~~~~~~~

``signoff run signoff/tigress_pb.toml --record`` from a checkout of commit
4501161 with the build of this run, outside the project's folder (so the
lock was not compared). It did not end before the work had to land: its
timing audits, which feed the sdc, constrained and exceptions checks, were
still running at about 60 ports a minute. Of its checks, antenna, placement,
grid, parasitics, corners and power failed only on stale rows of
``signoff/pending``, which were removed.

Whole run
~~~~~~~~~

``signoff run signoff/tigress_pb.toml --record`` from the project's folder at
commit 4dc9e76, on this run's build (its flow inputs are those of 4501161),
in ``func400``, ``func100`` and ``shift`` at SS, TT and FF. It ended after
3 h 54 min on 15 cores. The timing audit takes a search from every port, about
80 minutes for each mode, and only two fit in memory side by side, so the
audit of ``shift`` waited for the other two. The verdicts, in the order the
checks ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  gatesim      20 of 20 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  grid         7 of 7 items passed, 762 s
   PASS  placement    4 of 4 items passed, 1319 s
   PASS  crossings    15 of 15 items passed, 2029 s
   OPEN  rtl          3 of 6 items passed, 2235 s
   OPEN  drc          2 of 10 items passed, 2472 s
   OPEN  lvs          6 of 7 items passed, 2795 s
   PASS  parasitics   3 of 3 items passed, 2896 s
   OPEN  electrical   10 of 19 items passed, 2896 s
   FAIL  macros       23 of 24 items passed, 2902 s
           fail pending/*: nothing fails under the pending row tigress_pb:macros: remove the row
   OPEN  slack        55 of 69 items passed, 2906 s
   PASS  corners      14 of 14 items passed, 2906 s
   PASS  power        6 of 6 items passed, 7546 s
   OPEN  ir           0 of 2 items passed, 8016 s
   PASS  exceptions   3 of 3 items passed, 11383 s
   OPEN  clocks       12 of 21 items passed, 11383 s
   PASS  constrained  26 of 26 items passed, 11384 s
   PASS  sdc          35 of 35 items passed, 11391 s
   OPEN  routing      5 of 24 items passed, 13995 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tigress_pb:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=213.6 period_ns=0.94118 setup_slack_ns=-0.25904
            hold_slack_ns=-0.14474 timed_endpoints=1.4537e+05 exceptions=78 ...
   SIGNOFF FAIL tigress_pb (not signed off): 19 passed; failed: macros, record;
     open: rtl, routing, ir, drc, lvs, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults

Macros and record fail only on rows of ``signoff/pending`` that the first
attempt had left for checks without a verdict. The rows are removed; macros
then passes on its own (``--only macros``: 23 of 23 items, 368 s), while
record needs the figures of a whole run and was not run again.
``runs/signoff.csv`` holds the figures that the run wrote (a file that
``signoff --record`` generates). Every other failure is
under a row of ``signoff/pending`` with its figure. The classes of failure:

* Timing (slack): setup at SS in ``func400`` -103.6 ps over 907 endpoints
  (from the arbiter's egress select into the egress output register) and
  -70.8 ps at 293 outputs; hold at FF -96.8 ps over 833 endpoints in
  ``func400`` and -96.4 ps in ``shift``, from the staging read data into the
  staging-in entries and from the ingress write register into bank 0's input
  register; in ``func100``, hold -144.7 ps at FF at the low branch's
  running-status synchronizer, and setup -259 ps at SS from ``scan_in[0]``
  into an APB register's scan input.
* Clocks: registers on port paths up to 155.9 ps from the mean arrival at SS
  against 47.1 ps (218 of 4,651 port registers, the worst bank 0's stage-in
  data register at 540 ps against a mean of 385 ps), and one clock pin at
  87.5 ps of slew at TT against 60.
* Electrical: slew over the limit on 778 pins at SS in each mode, the worst
  the scan enable at the staging-in gate clones' SE pins (0.61 ns against
  0.32).
* Supply drop (ir): 4.17% on VDD and 6.61% on VSS against 3%, both at
  macros along the south edge (the calendar's at 142.42, 19.10 um and the
  reference count's at 176.98, 16.08 um). The VSS feed has 48 source points
  against VDD's 80. The own per-bump check, which takes each bump cell with
  its own macros' power, gives 1.61% and 2.44%.
* Routing rules of the technology LEF: corner spacing on M2 to M6 (18,762 in
  all, 11,193 of them on M3 and many beside VSS straps), minimum area on M2
  to M6 (39,391, of them 32,374 on M2) and 84 end-of-line and spacing
  markers, where the router itself reported 3 violations.
* Layout against the deck (drc): seven rules on the 186 of 930 windows
  checked, most of them M2 enclosure of V1 (42,319) and M3 corner spacing
  (4,976), and 20 M2 shapes of the database missing from the GDS (also lvs).
  The flow's DEF holds each missing shape as a 3 nm segment at the end of a
  net's wire (net ``_004480_`` ends with one from 200.640 to 200.637 um at
  38.223 um).
* Comparison with the RTL (rtl): 5,919 of 21,354 registers differ or can't be
  matched; 71 registers of the RTL and 44 of the final netlist have no
  partner, among them the banks' small counters, the arbiter's select
  registers and seven unnamed registers. The final netlist is proved equal to
  the synthesized one and passes the bench on both. A synthesis of the same
  RTL without FSM extraction (``-nofsm``, not adopted), compared with
  ``--only rtl``, still left 5,174 registers differing and 33 without a
  partner, so FSM recoding is not the main cause.

The timing constraints pass all three audits on the routed design: sdc (35
of 35), constrained (26 of 26) and exceptions (3 of 3).

The project's own checks
------------------------

On the final database and netlist of this run:

.. code-block:: text

   check_floorplan: all passed
   scan_shift: ran in 1265 s
   scan_shift check: PASS                       (16 of 16 chains)
   slvt_share: SLVT share 4.76% against a limit of 32% from the specification: within the limit
   ir_bumps: PASS, every bump cell within 3.0 % on both rails (444 s)
             worst VDD 1.61 % (u_calendar.u_sram), worst VSS 2.44 % (u_refcount.u_store)
   skew_insertion (extracted parasitics):
   mode     clock        corner registers  macros  ins_max  ins_min ins_mean    skew    lead  verdict
   func400  clk_line_hi  slow       21229      20    587.2    340.5    412.7   213.0    51.0  FAIL
   func400  clk_line_hi  fast       21229      20    441.6    229.8    283.5   186.7    35.5  FAIL
   func100  clk_line_lo  slow       21229      20    585.4    338.8    410.9   213.0    51.0  FAIL
   func100  clk_line_lo  fast       21229      20    440.9    229.1    282.8   186.7    35.5  FAIL
   shift    scan_clk     slow       21229      20    584.6    337.9    410.1   213.0    51.0  FAIL
   shift    scan_clk     fast       21229      20    440.4    228.6    282.3   186.7    35.5  FAIL
   rate_switch: 7 passed, 0 failed
   reset_4state: 12 passed, 0 failed

The scan shift self-test (``make scan-shift-selftest``, 18 minutes) ran on
this netlist later: both broken inputs fail as they must (a scan input tied
low: 1 chain; scan inputs swapped across chains: 2 chains), and the self-test
passes. The look-ahead global route of the placed design
stopped with GRT-0229 (an edge usage of 65,535 against a limit of 3,400) in
its first extra round; the congestion map above comes from the design with
its tree instead.

What the next pass needs, from these results: the tree judged and built on
routed clock wires (skew, and bank 0's late input register), the routed-
database change with hold repair, setup margin for the wires that the
placement estimate leaves out, a buffered scan enable to the gate clones, the
``func100`` running-status synchronizer path, the deck's M2 and M3 rules in
routing, and the cause of the missing M2 shapes and of the unmatched
registers.
