R25: the frozen RTL from an empty build folder through detailed route
======================================================================

``make signoff`` from a clean clone of commit 3f15eac on an empty build folder:
the RTL frozen at 72bbf7d, the reset synchronizers kept in synthesis, the
hook's core tree T4 of R23, and repair on the global route's parasitics. Eight
threads (the flow's pinned count), run alone on the machine's 15 cores, since
the detailed router takes most of its 47 GB.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 3 min
     - 101,699 cells (14,134 um2), 21,301 flip-flops, 47 clock gates, 18
       macros; 33.2% LVT, 66.8% RVT
   * - Floorplan, pins, placement
     - 14 min
     - 103,922 placed cells (16,172 um2), 50.4% of the core; setup at SS
       -0.2 ps after the placement's repair; hold at FF -10.2 ps before the
       tree
   * - Clock tree and its repair
     - 22 min
     - 1,846 unit gate clones, 1,980 buffers on 66 gate enable nets, 852 tree
       buffers for 11,885 sinks (about 23 a leaf), 5,972 hold cells; 114,847
       cells (17,900 um2, 52.4%), 2.9% SLVT; on the placement estimate setup
       at SS -19.1 ps (TNS -0.35 ns), hold at FF met; the registers' mean
       arrival 356.2 ps at SS
   * - Global route and its repair
     - 56 min
     - no overflow, 1,956,555 um of wire; 703 buffers on 402 slew nets; setup
       repair on 2,052 endpoints left -0.25 ps at SS on one endpoint
       (u_stage_in.link_cell_q[2][7]); hold at FF met by 8.8 ps, 1.2 ps short
       of the 10 ps margin; 116,924 cells
   * - Detailed route
     - 1 h 55 min
     - pin access 5,345 pins, 614 patterns; 63,177 violations after the first
       pass (29 min), 13,480 after the second (31 min), 11,081, 1,053, 302,
       then 186 to 116 over passes 6 to 16; peak 46.2 GB; no antenna
       violation
   * - Routed-database change (report only) and finish
     - 17 min
     - extraction in a session of its own; 2,800 nets renamed, none rerouted;
       GDS merged; 116,924 cells (18,153 um2, 52.7%), 7,230 hold cells, 3.1%
       SLVT

The macros' clock buffers came within 10 ps of the 316.2 ps lead target on
11 of the 18 macro pins after the hook's correction pass; the banks' data
macros of bank 3 stayed at 356.5 ps (the nearest tree net with an earlier
arrival was out of reach). The APB registers under ``scan_clk`` got two
balance buffers: 342.5 ps against the core's 356.0 ps.

Detailed route, first pass
--------------------------

Violations by kind and layer after the first pass (the router's table):

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 and up
     - Cuts
   * - eolKeepOut
     - 18,159
     - 2,876
     - 2,315
     - 620
     - -
   * - Short
     - 5,449
     - 1,882
     - 1,183
     - 881
     - 432
   * - Recheck
     - 7,332
     - 5,034
     - 1,540
     - 2,378
     - -
   * - EOL
     - 3,701
     - 900
     - 451
     - 134
     - -
   * - Metal spacing
     - 1,457
     - 3,084
     - 783
     - 681
     - -
   * - Cut spacing table
     - -
     - -
     - -
     - -
     - 1,382

The site of padding on each side of every cell (added after R20) did not
lower the first pass's count (R20: 61,926, 17,478 of them M2 end-of-line
keep-outs; here 18,159), so the cause of the M2 crowding is not cells abutting
each other. The first two passes took 29 and 31 minutes on eight threads,
against about 45 each on twelve in R20. What remains open: the M2 share of the
global route and the cells' pin shapes (ASAP7's pins sit on M1 and are reached
by V1 and M2 only) are the next suspects; the global route's M2 adjustment is
0.25.

Detailed route, last pass
-------------------------

116 violations were left after the sixteenth pass, where R20 left 3: 111
"rect only" markers (12 on M2, 72 on M4, 27 on M5) and 5 metal spacing
markers on M4. The router took 1 h 55 min on eight threads against R20's 2 h
48 min on twelve.

Routed timing
-------------

The flow's final report, on the extracted wires read per corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route, after its repair
     - Routed, extracted
   * - Setup WNS at SS (ps)
     - -0.25
     - -185.2
   * - Setup TNS at SS (ns)
     - -0.0003
     - -42.1
   * - Hold WNS at SS and FF (ps)
     - met by 8.8 at FF
     - -3.3, -7.4

The worst path runs from the free-cell pool's ``cell_avail[3]`` to the
staging-in unit's ``link_data_q[0][6]``:

.. code-block:: text

   359.9  clock network delay at the launch register (propagated)
   194.1  AND4x2 behind a BUFx16f on a 45.1 fF net (place29845)
   188.6  BUFx6f behind a BUFx10 on a 47.2 fF net (place22757)
   158.1  BUFx3 behind a BUFx16f on a 42.2 fF net (place22212)
   291.9  clock network delay at the capture register
  -185.2  slack (VIOLATED)

Two causes add up. The capture register's clock arrives 68 ps before the
launch register's (359.9 against 291.9 ps, 19.2 ps of it given back as
reconvergence pessimism), so the tree's skew on extracted wires costs about
49 ps. Three long nets of about 45 fF, each driven by a large buffer from the
placement's repair, cost 158 to 194 ps each at the gate behind them, where
the global route's estimate had left the path with slack; the wires that the
router drew for those nets are slower than the global route's layer
assignment and the flow's layer resistances predicted. The next step is to
compare those nets' extracted resistance with the estimate's, layer by
layer, before any repair margin is chosen.

Sign-off checks on this layout
------------------------------

``signoff run signoff/tigress_pb.toml --only slack,electrical,parasitics,corners``
with its own output folder, on the layout of this run (12 minutes):

.. code-block:: text

   OPEN  electrical   1 of 19 items passed, 695 s
   PASS  parasitics   3 of 3 items passed, 695 s
   OPEN  slack        54 of 69 items passed, 699 s
   PASS  corners      14 of 14 items passed, 699 s
   figures: period_ns=0.94118 setup_slack_ns=-0.20267 hold_slack_ns=-0.013877

.. list-table::
   :header-rows: 1

   * - Item
     - R20
     - R25
   * - Setup at SS, ``func400``
     - -103.6 ps, 907 endpoints
     - -185.2 ps, 931 endpoints (41.1 ns in all)
   * - Output setup at SS, ``func400``
     - -70.8 ps, 293 outputs
     - -49.9 ps, 60 outputs (``stg_wr_data``)
   * - Hold at FF, ``func400``
     - -96.8 ps, 833 endpoints
     - -13.9 ps, 69 endpoints (``stg_rd_data[125]`` into the staging-in
       entries)
   * - Setup at SS, ``func100``, ``scan_in[0]`` into an APB register's scan
       input
     - -259 ps
     - -202.7 ps (one endpoint)
   * - Slew at SS
     - 778 pins
     - 348 pins, worst 0.776 ns against 0.32 (bank 3's ``in_data_q[69]``
       scan input)
   * - Capacitance
     - -
     - one register output, 47.3 fF against 46.08

Hold improved by 83 ps over R20 (the tree's repair and the global route's
repair), and slew by more than half; setup is worse, for the two causes
above. The ``func100`` scan-input path is the one that R20 missed; the scan
input's false path was taken out of the functional modes at 0c8aeb0 so that
the crossing keeps its bound, and the path itself is not yet repaired.

Status
------

The whole ``signoff`` run of ``make signoff`` was stopped after the finish,
because at R20's 3 h 54 min it could not end inside the session. The
congestion map of the design with its tree (``make groute-tree``, 15
overflow after 20 rounds: 3 on M2, 3 on M4, 9 on M6), the hand-off views
(``make views``, committed in ``views/``), the routed picture and the timing
checks above were then run on this layout. The lvs and rtl checks ended on it,
each with its own output folder:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 297 s
   OPEN  rtl          4 of 6 items passed, 529 s
           fail registers: 5239 of 21320 registers' next states differ from the RTL
           fail macros: 173 of 2898 macro inputs differ from the RTL
           note: 54 registers of the RTL have no partner
           note: 28 registers of the final netlist have no partner

The rtl check, tried again with this version of the command, still stops at
the registers that synthesis merges or recodes (its pending row keeps its
'tool:' reason). The routing and drc checks ended too (``--only routing,drc,lvs``,
32 minutes):

.. code-block:: text

   OPEN  routing      5 of 9 items passed, 1765 s
           fail rules/Metal_Spacing/M4: 5
           fail rules/Rect_Only/M2: 12
           fail rules/Rect_Only/M4: 72
           fail rules/Rect_Only/M5: 27
   OPEN  drc          3 of 10 items passed, 1893 s
           fail rule/M4.AUX.3: 22 (M4 may not bend)
           fail rule/M4.W.3: 39 (width an even multiple of the minimum)
           fail rule/M5.AUX.3: 8
           fail rule/M5.W.3: 14
           fail rule/M6.W.2: 537 (maximum width of M6)
           fail rule/M6.W.3: 6
           fail rule/M7.W.3: 2
           note: the deck ran on 186 of the die's 930 windows
           note: 110011 markers lie in 17 rules that stock blocks break too

The routing check's 116 markers are the router's own, and almost all lie on
clock nets with the wide rule (``core_tree_0_*``, ``core_tree_1_*`` and the
trunk); R20's 58,000 minimum-area and corner-spacing markers are gone, as R22
expected once the routed database is written before extraction. The deck's
width and bend rules lie on the same wide clock nets, whose doubled width is
an even multiple of the minimum, so that rule is the first suspect for both
checks. The clocks check was still running at the stop.

.. image:: r25_routed.png

.. image:: r25_congestion.png
