R20: the first full pass to GDS
===============================

The frozen RTL of commit e82a413, built from an empty build folder with the
flow of the commits named in each stage: the placement and the tree of commit
ab47ca9 (flow as at 651e665), the route of commit 25f4207 (sixteen router
passes, one antenna round), and the routed-database change and finish of
commit 88a1667. Eight threads to the tree, twelve for the route (alone on the
machine), ``make cts``, ``make route``, ``make eco``, ``make finish``.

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
