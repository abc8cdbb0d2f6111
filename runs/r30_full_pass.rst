R30: the full pass with the tree, enable and grid settings of R27 to R29
=========================================================================

The frozen RTL (72bbf7d) with the flow of commit da5779e, built from an
empty build folder by ``make finish`` on eight threads (the pinned count),
each stage rerun only when its inputs' content changes. The run's working
copy had da5779e's settings and scripts and differed from it only in
comments; its finish stage was rerun once the supply hook below was added. Against
R26 (runs/r26_closure_pass.rst) the pass turned on, together, the settings
that R27 to R29 had tried on R26's placement and layout:

* the tree (R27): ``CLOCK_TREE_WEIGHTED = 1``, ``CLOCK_TREE_LEAF_SPAN = 20``,
  ``CLOCK_TREE_REGISTER_CELL = BUFx4_ASAP7_75t_SL``;
* the gate enables (R28): ``PLACE_INPUT_BUFFERS_AT_PINS = 1``,
  ``CLOCK_GATE_ENABLE_CELL = BUFx6f_ASAP7_75t_SL``,
  ``CLOCK_GATE_ENABLE_SPAN = 60``, ``CLOCK_GATE_ENABLE_AT_DRIVER = 1``,
  ``CLOCK_GATE_DELAY_CELL = BUFx4_ASAP7_75t_SL``;
* the global route's repair 20% under the slew and capacitance limits
  (``GROUTE_SLEW_MARGIN = 20``);
* three pad cells ahead of the low branch's running-status synchronizer
  (``CLOCK_RUNNING_PAD_COUNT = 3``, design review R51);
* M8 straps of each rail every lane period (``PDN_M8_PERIODS = 1``, R29).

The routed-database change then ran with its three repairs on, on a copy of
the routed build (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 4 min
     - as R26 (same inputs, same stage hash)
   * - Floorplan, pins, placement
     - 15 min
     - 929 input port buffers seated at their pins; 103,882 placed cells
       (16,172 um2), 50.4%; setup at SS -4.6 ps after the placement's
       repair; hold at FF -10.3 ps before the tree
   * - Clock tree and its repair
     - 18 min
     - 1,855 unit gate clones, 840 buffers on 65 gate enable nets, 1,570 tree
       buffers; 90 clock delay buffers on 53 gates whose enables missed
       setup; three pad cells at the running-status synchronizer; 6,323
       hold cells; 114,800 cells (17,890 um2, 52.4%), 4.4% SLVT; on the
       placement estimate setup at SS -9.5 ps (TNS -18.8 ps), hold at FF
       met; 4,683 port registers from -52.5 to +76.2 ps about the mean
       (385.6 ps at SS), 87 over 47.1 ps
   * - Global route and its repair
     - 43 min
     - no overflow, 1,837,467 um; 413 slew buffers on 252 nets; setup
       repair on 1,789 endpoints from -143.6 ps to -2.5 ps at SS
       (5 endpoints, TNS -5.7 ps); hold at FF from -85.7 to -21.9 ps
       (bank 2's link memory input ``wd_in[2]``; 5 hold cells only);
       116,961 cells
   * - Detailed route
     - 1 h 53 min
     - 58,244 violations after the first pass (29 min), 11,878 after the
       second, 9,581 after the third, then 79, 12, 8, 8 and **0**; peak
       46.3 GB (with 1.4 GB in swap); 1,583,641 um of wire after the first
       pass, 1,586,040 vias
   * - Routed-database change, report only, and finish
     - 8 min
     - 116,961 cells (18,126 um2, 52.6%), 7,893 hold cells, 4.6% SLVT; on
       the change's own extraction setup -286.7 ps at SS, hold -12.7 ps at
       FF; flow's final report: setup -236.5 ps at SS (TNS -11.33 ns),
       hold -26.1 ps at FF

The router again ends with no violation, in eight passes (R26: eight, 1 h
43 min); the first pass finds 58,244 (R26: 56,612).

Setup on the routed wires
-------------------------

The global route's repair met setup but for 2.5 ps on its parasitics, and
the routed, extracted wires gave -286.7 ps. The worst path, read on the
routed database with the change's extraction (a probe session with
``eco_timing.tcl``'s procedures, SS):

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
                             396.5  u_stage_in.read_copies[0].pointer_q/CLK
        4   3.7  52.0   77.8  474.3  .../QN (SDFHx1)
        7  30.2  67.7   49.1  523.4  place30030/Y (BUFx5)
       11  29.9  70.4  107.2  630.6  place30028/Y (BUFx5)
       28  30.9 102.3   76.8  707.5  place30025/Y (BUFx3)
        1   0.7  43.0   58.6  766.1  _105680_/Y (NAND2x1)
        4  36.2 296.3  136.0  902.1  _105681_/Y (OA21x2)
        1  32.2 780.4  463.3 1365.4  hold41886/Y (HB4xp67)
                828.9  109.4 1474.8  bank[1].u_bank.si_data_q[19]/D
                            1188.0  data required time
                            -286.7  slack (VIOLATED)

A hold delay cell (``HB4xp67``) drives 32.2 fF of routed wire with 780 ps
of slew against Liberty's 320, and costs 463 ps where it was placed to cost
about 110. The next worst endpoints are of the same kind: bank 1's
``si_data_q[63]`` (-247.6 ps), ``si_data_q[102]`` (-196.4 ps), each behind an
``HB4xp67`` on a long wire into the bank's staging-in data registers, and
the ingress input ``s_axis_tdata[68]`` (-85.9 ps) through two delay cells
ahead of its port buffer. The staging-in data registers of the banks need
hold padding, since their data arrive from the staging-in unit's read copies
about one tree level after the capture clock; the global route's hold repair
started there at -85.7 ps. These misses are what the routed-database
change's slew, setup and hold repairs are for.

The clock tree on the routed wires
----------------------------------

The own skew and insertion script on the routed database (before the
change, 169 s):

.. code-block:: text

   mode     clock        corner registers  macros  ins_max  ins_min ins_mean    skew    lead  verdict
   func400  clk_line_hi  slow       21201      20    544.8    336.2    415.1   208.6    30.7  FAIL
   func400  clk_line_hi  fast       21201      20    418.2    235.0    299.2   183.3    16.9  FAIL
   func100  clk_line_lo  slow       21201      20    544.4    335.8    414.7   208.6    30.7  FAIL
   shift    scan_clk     slow       21201      20    541.9    333.3    412.2   208.6    30.7  FAIL

The tree is worse than R26's (303.0 to 460.5 ps, 157.5 ps of skew). The
tree report of ``make groute-tree`` on this build gives, at SS on the
global route's parasitics, 371.5 to 548.1 ps and 176.6 ps of skew, and the
latest and the earliest register stage by stage:

.. code-block:: text

   stage                        cell        out ps  step fanout hpwl um wire fF
   clock_trunk34062             BUFx16f      149.7  26.5     4   281.4   66.46
   latest:
   core_tree_0_1256             BUFx16f      294.7 145.1     4   195.8   34.81
   core_tree_1_1094             BUFx16f      350.0  55.2     4   130.8   37.97
   core_tree_2_1059             BUFx12f      412.3  62.3     4    61.0   26.84
   core_tree_3_1053             BUFx12f      446.3  34.0    11    67.0   28.26
   core_tree_4_1034             BUFx12f      523.5  77.2     3    17.5    3.27
   bank[1].u_gate_ingress clone ICGx4        547.5  24.0     4    10.3    1.85
   earliest:
   core_tree_0_847              BUFx16f      242.3  92.7     4   128.0   28.67
   core_tree_1_846              BUFx16f      284.2  41.8     4    63.2   14.38
   core_tree_2_820              BUFx12f      314.4  30.2     4    34.6    6.56
   core_tree_3_800              BUFx12f      336.6  22.2     2     8.4    1.70
   core_tree_4_799              BUFx12f      353.2  16.6     2     4.8    1.05
   u_egress out_data clone      ICGx4        371.3  18.1     2     4.5    1.05

Both share the 75 ps of the port buffer, branch gate and OR3, and the
trunk's 78 ps. Weighing the groups by their registers
(``CLOCK_TREE_WEIGHTED``) gives each buffer an equal number of registers but
not an equal load: the latest branch drives 27 to 38 fF at each of its first
four levels over 61 to 196 um, the earliest 1 to 29 fF over 5 to 128 um, and
the step delays differ by 52 ps at the first level and 61 ps at the last.
The root net still spans 281 um with 66 fF from one trunk buffer. The
hook builds levels, not arrivals, so nothing brings the early branches to the
late ones. The next tree must equalize the loads of each level (or pad the
early leaves to the latest arrival) and split the root net among drivers at
the trunk's end.

The routed-database change with its repairs on
-----------------------------------------------

On a copy of this build, the change ran with its three repairs on
(``ECO_DESIGN_REPAIR``, ``ECO_SETUP_REPAIR``, ``ECO_HOLD_REPAIR`` = 1), and
its hold repair for the first time kept 20 ps of setup slack on the paths it
delays (``ECO_HOLD_SETUP_MARGIN``), the cure that R26's second try called for.
Its own lines, on the extracted wires of the detailed route:

.. code-block:: text

   eco: before setup_wns_slow_ps -286.7
   eco: before hold_wns_fast_ps -12.7
   [INFO RSZ-0034] Found 109 slew violations.
   [INFO RSZ-0038] Inserted 69 buffers in 108 nets.
   [INFO RSZ-0094] Found 302 endpoints with setup violations.
       final | ... |   10.042 | ... | u_calendar.service_tail[1]/D
   [INFO RSZ-0051] Resized 181 instances: 43 up, 0 up match, 0 down, 138 VT
   [INFO RSZ-0046] Found 259 endpoints with hold violations.
       final | ... |  10.002 |   0.000 | bank[1].u_bank.si_data_q[35]/SI
   [INFO RSZ-0032] Inserted 252 hold buffers.
   eco: new_cells 322
   eco: changed_cells 490
   eco: rerouted_nets 1072

The detailed route of the 1,072 changed nets found 8,160 violations in its
first pass and 589 in its second, and stopped in its third on a pin without
an access point (``DRT-1231`` at ``bank[1].u_bank.in_entry_q[20]/SE``). The
stage freed that pin's net and routed again: 8,592, 1,012, then 423 from the
fourth pass to the sixteenth, where it stops (1 h 1 min for the second try,
with the clocks check of this run beside it and 12 GB in swap). The 423
markers lie mostly on M2 (218) and M3 (122): 161 metal spacing, 110 M2
end-of-line keep-outs, 107 shorts, 22 end-of-line spacing and 14 cut
spacing; 130 of them name VDD or VSS, and others name nets that the change
did not touch, such as the tree net ``core_tree_1_1440`` and the APB clock's
delay chain. After it, on the change's own extraction:

.. code-block:: text

   eco: after setup_wns_slow_ps -117.4
   eco: after hold_wns_slow_ps 20.6
   eco: after hold_wns_fast_ps -11.7

Setup gained 169 ps, and the worst endpoints are now the staging-in unit's
link and head registers (``link_data_q[0][5]`` -117.4 ps,
``packet_head_q[5]`` -117.4 ps), whose paths were not read. Hold at FF
gained 1 ps. With 423 routing violations that layout is not kept: the
committed settings leave the repairs off, and the layout of this run is the
route without them. The router's stall, with markers on untouched nets and
the rails, is the next cause to take on for the change (the closing notes'
ECO route destroys the wires of the nets that the markers name, and routes
them again).

Supply pins of the pad cells
----------------------------

The first ``signoff --only ir`` on this layout stopped: "the current of
clock_running_pad34071, clock_running_pad34072, clock_running_pad34073
cannot be counted, since their supply pins are on no supply net". The tree
stage marks the three pad cells do-not-touch, and each later
``global_connect`` skipped them (``ODB-0383`` in the tree stage's and the
change's logs). The finish stage now runs ``flow/scripts/supply_final.tcl``
after its fill step: it lifts the mark from each cell with an open supply
pin, connects it by the grid's global connections, marks it again and fails
(``FLW-0987``) on any supply pin still open. On this layout it connected the
three pads; with the connection rules cleared (``clear_global_connect``) on
the same database it failed on all three, as it must. The finish stage was
then rerun on this build (8 min); the timing figures of the final report did
not change. The layout below is that one.

Sign-off checks on this layout
------------------------------

``signoff run signoff/tigress_pb.toml --only ...`` with signoff 1.6d, each
with its own output folder, side by side on three to four threads each (the
clocks check beside the routed repair's detailed route, with swap in use):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 209 s
   FAIL  ir           2 of 3 items passed, 966 s
           fail pending/*: nothing fails under the pending row tigress_pb:ir: remove the row
           pass drop/VDD: 1.5123 % (at most 3), 10.6 mV at u_refcount.u_store.u_macro (176.98, 16.08)
           pass drop/VSS: 1.669 % (at most 3), 11.7 mV at u_refcount.u_store.u_macro (176.98, 16.08)
   OPEN  slack        57 of 69 items passed, 716 s
           fail setup/func400/SS: -0.23648 ns, u_stage_in.read_copies[0].pointer_q$_SDFFE_PN0P_/QN to bank[1].u_bank.si_data_q[19]$_DFF_P_/D; 234 of 47244 endpoints miss, by 4.9 ns in all
           fail output_setup/func400/SS: -0.026457 ns, u_stage_out.channel_head_q$_SDFFE_PN0P_/QN to stg_wr_epoch[9]; 42 of 1280 endpoints miss
           fail hold/func400/FF: -0.026954 ns, s_axis_tdata[385] to u_ingress.entries[1].data_q[385]$_DFF_P_/D; 128 of 47226 endpoints miss, by 0.8167 ns in all
   OPEN  electrical   1 of 19 items passed, 714 s
           fail slew/func400/SS: 120 pins over; worst bank[1].u_bank.si_data_q[19]$_DFF_P_/D 0.8289 ns (at most 0.32), hold41886/Y 0.7804 ns
           fail capacitance/func400/SS: 6 pins over; worst hold41886/Y 32.22 fF (at most 23.04), hold41788/Y 30.21 fF
           fail slew/func400/TT: 58 pins over; fail slew/func400/FF: 31 pins over
   OPEN  clocks       12 of 21 items passed, 6245 s
           fail port_skew/func400/SS/clk_line_hi: 0.087582 ns (at most 0.047059), u_stage_out.burst_open[0]$_SDFFE_PN0P_/CLK at 0.4738, mean 0.3862; 1215 of 4723 port registers over
           fail port_skew/func400/TT/clk_line_hi: 0.0813 ns; 1000 of 4723 port registers over
           fail port_skew/func400/FF/clk_line_hi: 0.079452 ns; 918 of 4723 port registers over
           fail port_skew/func100/SS/clk_line_lo: 0.087582 ns (at most 0.077576); 50 of 4723 port registers over
           fail slew/func400/TT: 85.201 ps (at most 60), u_calendar.nonempty_q[125]$_SDFF_PN0_/CLK; 1219 of 21301 pins over

The slack and electrical checks fail the same kinds of items in ``func100``
and ``shift`` (hold at FF -26.8 ps in ``func100``, -26.5 ps in ``shift``), and ``shift``
also misses output hold at FF by 29.3 ps at ``apb_prdata[1]`` (34 outputs).
In ``func100`` the running-status synchronizer, which missed hold by
100.5 ps at FF on R26, now meets it behind the three pad cells: +3.9 ps at
FF, +61.8 ps at TT and +156.6 ps at SS (signoff's ``sta.tsv`` of each
corner). The ir check passes both rails with the M8 strap of each rail
every lane period, on a routed layout this time (R29 had rebuilt that grid
on R26's layout: 1.51% and 1.80%), and its pending row is removed. The lvs
check passes.

The clocks check contradicts the estimate that chose R27's tree: the global
route's placement estimate had shown 108 port registers over (R27) and 121
(R28's trial D), and the routed tree puts 1,215 over, with 1,219 register
clock pins over 60 ps of slew at TT where R26 had 8. Together with the
wider spread above, the tree settings of R27 lose against R26's tree on
every clock figure; the next pass should take R26's tree again and keep this
run's grid, pads and enable cures.

The routing and drc checks, in one run beside the others:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1574 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 3120 s
           note: the deck ran on 186 of the die's 930 windows; --seed draws others
           note: 93777 markers lie in 15 rules that stock blocks break too, and are not judged

The grid's M8 strap of each rail every lane period, first routed here, so
breaks no rule that the drc check judges (in the windows it drew). What did not run on this layout: the whole ``signoff`` run, its views, the
rtl, gatesim and record checks, and the own scan-shift, SLVT-share and
rate-switch scripts. The own skew and insertion script ran before the finish
stage was rerun; that rerun changed only the three cells' supply
connections.

The congestion map of the design with its tree (``make groute-tree`` on
this build, four threads): no overflow, with M2 at 32.7%, M3 35.8%, M4
27.5%, M5 17.6%, M6 25.8% and M7 7.4% of their capacity. The map is the
flow's, reduced to 800 pixels and 128 colours by ImageMagick's ``convert``;
the routed picture is the flow's own, and the floorplan picture
(``scripts/floorplan_picture.tcl`` on the final database) is the README's.

.. image:: r30_routed.png

.. image:: r30_congestion.png

.. image:: r30_floorplan.png
