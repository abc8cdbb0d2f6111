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

``signoff run signoff/tigress_pb.toml --record``, the whole run in
``func400``, ``func100`` and ``shift`` at SS, TT and FF, from a checkout of
commit 4501161 with the build of this run. The checkout lay outside the
project's folder, so the lock was not compared in this run; ``--only lock``
from the project's folder passes (2 of 2). The verdicts, in the order the
checks ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   FAIL  antenna      0 of 1 items passed, 67 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  design       14 of 14 items passed, 158 s
   FAIL  placement    4 of 5 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  gatesim      20 of 20 items passed, 805 s
   OPEN  lvs          6 of 7 items passed, 1717 s
   OPEN  rtl          3 of 6 items passed, 2396 s
   OPEN  drc          2 of 10 items passed, 2580 s
   FAIL  grid         7 of 8 items passed, 3053 s
   FAIL  parasitics   3 of 4 items passed, 3089 s
   OPEN  electrical   10 of 19 items passed, 3090 s
   FAIL  corners      14 of 15 items passed, 3103 s
   OPEN  slack        55 of 69 items passed, 3104 s
   PASS  crossings    15 of 15 items passed, 3157 s
   FAIL  power        6 of 7 items passed, 3346 s

The run did not end. Its timing audits, which feed the sdc, constrained and
exceptions checks, ran in ``func400`` and ``shift`` at SS for over half an
hour and slowed to about 60 endpoints a minute (54,000 written), with the
``func100`` audit, macros, routing, ir, clocks and record still waiting, when
the work had to land. Macros, routing, ir and clocks were started in a second
run of their own (``--only``), below. The sdc, constrained and exceptions
checks pass in CI's early run on the placed database with the same
constraints, which is not the final database's result.

That run repeats the timing and the workload simulation that clocks and ir
need, and it had not ended either when the work landed, so macros, routing,
ir and clocks have no verdict on R20; ``signoff/pending`` gives the own
checks' figures in their place.

A FAIL whose only failing item is ``pending/*`` is a check that passes
under a stale row of ``signoff/pending``: antenna, placement, grid,
parasitics, corners and power pass on R20, and their rows are removed. The
classes of failure that remain:

* Timing (slack): setup at SS in ``func400`` -103.6 ps over 907 endpoints and
  -70.8 ps at 293 outputs; hold at FF -96.8 ps over 833 endpoints, from the
  staging read data into the staging-in entries and from the ingress write
  register into bank 0's input register, whose clock the routed tree brings
  late; in ``func100``, hold -144.7 ps at FF at the low branch's
  running-status synchronizer, the path R18 showed at the high branch, and
  setup -259 ps at SS from ``scan_in[0]`` into an APB scan input.
* Electrical: slew over the limit on 778 pins at SS, the worst the scan
  enable at the staging-in gate clones' SE pins (0.61 ns against 0.32),
  since the net that feeds the clones' SE pins is not buffered.
* Layout against the deck (drc): seven rules of the kit's deck on the 186 of
  930 windows checked, most of them M2 enclosure of V1 (42,319) and M3
  corner spacing (4,976), and 20 M2 shapes of the database missing from the
  GDS (also lvs).
* Comparison with the RTL (rtl): 5,059 of 21,354 registers unmatched, with
  the final netlist proved equal to the synthesized one and passing the
  bench.

The equivalence of the final and synthesized netlists, the bench on both
netlists from random and all-ones starts, the crossings (15 of 15, with the
entries that the clock tree's netlist called for), the structure, coverage
and mutants pass.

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

The scan shift self-test (a broken chain must fail) was started on this
netlist and stopped unfinished for time; it was shown failing on the
clock-tree database of R10. The look-ahead global route of the placed design,
which draws the congestion map, stopped with GRT-0229 (an edge usage of
65,535 against a limit of 3,400) in its first extra round, so this run has
no congestion map.

What the next pass needs, from these results: the tree judged and built on
routed clock wires (skew, and bank 0's late input register), the routed-
database change with hold repair, setup margin for the wires that the
placement estimate leaves out, a buffered scan enable to the gate clones, the
``func100`` running-status synchronizer path, the deck's M2 and M3 rules in
routing, and the cause of the missing M2 shapes and of the unmatched
registers.
