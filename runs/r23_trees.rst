R23: the revised RTL to the clock tree, and trial trees judged at global route
=============================================================================

The revised RTL (design review R23, R30 and R34; commit adfb186) built from an
empty build folder on a new machine, with the flow changes that R20's misses
called for: a site of padding on each side of every cell, a buffer tree on each
gate enable net that the clone hook fans out, dense M5 straps over the narrow
macros and 2 um M8 and M9 straps. Nine trial trees then ran on the first
placement, each in a copy of the build folder, and each was judged on the
placement estimate and on a global route of the design with its tree
(``make groute-tree``, which now reports the tree stage by stage and the slack
on the route's parasitics). The pass itself stopped after the tree: no
detailed route was started, since no tree came within the budget at global
route. Four or three threads a run, up to four runs side by side.

Synthesis and placement
-----------------------

Synthesis took 3 minutes and placement 16 on four threads. Two placements were
made: the first of adfb186, on which the trial trees ran, and the second after
the reset synchronizer's flip-flops were kept in synthesis (the rtl check's
finding, commit 0a027c4), on which the pass tree ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - First placement
     - Second placement
   * - Cells after synthesis
     - 102,327
     - 101,383
     - 101,804
   * - Flip-flops
     - 21,286
     - 21,286
     - 21,287
   * - Placed cells
     - 103,279
     - 103,045
     - 103,447
   * - Setup WNS at SS, before and after repair (ps)
     - -58.5, -0.4
     - -96.2, -0.0
     - -169.1, -0.1
   * - Hold WNS at FF before the tree (ps)
     - -
     - -10.2
     - -10.2

The early checks (lock, placement, constrained, exceptions, sdc) pass on the
placed database once the functional modes bound the scan inputs again
(commit 0c8aeb0).

Trial trees
-----------

T0 is R20's tree: the trunk and the tree builder with R20's settings. T1 to
T3 change the builder's settings. T4 to T8 replace the builder with the hook's
own tree (``clock_core_tree.tcl``), which cuts the sinks into equal groups at
each level. Insertion is the register clock pins' late arrival at SS from the
clock pin, and skew is its spread; setup and hold are the stage's own after
its repair, on the placement estimate.

.. list-table::
   :header-rows: 1

   * - Tree
     - Settings
     - Buffers, trunk to register
     - Insertion, placement estimate (ps)
     - Insertion, global route (ps)
     - Setup, hold after the tree (ps)
   * - T0
     - builder, clusters of 30 within 50 um, BUFx4 to BUFx12f
     - 9
     - 347 to 449, skew 102
     - not measured
     - -20.1, 0.0
   * - T1
     - builder, clusters of 32 within 70 um
     - 8
     - 350 to 437, skew 86
     - not measured
     - -14.0, 0.0
   * - T2
     - builder, BUFx8 to BUFx24, 120 um between buffers
     - 4
     - mean 393 (sampled)
     - not measured
     - -42.3, 0.0
   * - T3
     - builder, BUFx24 leaves, gate clusters of 12
     - 7
     - 373 to 535, skew 162
     - 402 to 795, skew 394
     - -68.4, -22.8
   * - T4
     - hook, fanouts 4 4 4 4 2
     - 5
     - 294 to 415, skew 121
     - 307 to 448, skew 141
     - -12.4, 0.0
   * - T5
     - hook, fanouts 8 8 8
     - 3
     - mean 329 (sampled)
     - not measured
     - -25.2, -35.0
   * - T6
     - hook, fanouts 8 8 8, one trunk stage
     - 3
     - 239 to 395, skew 156
     - 249 to 466, skew 218
     - -25.2, -35.0
   * - T7
     - as T6, registers behind a buffer of their own on each leaf
     - 4
     - mean 325 (sampled)
     - not measured
     - -33.9, -28.5
   * - T8
     - hook, fanouts 4 4 4 4 2 for registers and 4 4 4 2 for gate clones of 8
       registers, one BUFx24 trunk stage
     - 5
     - 271 to 453, skew 182
     - 307 to 693, skew 386
     - -345.4, -213.5 (global route)
   * - T9
     - hook, fanouts 2 4 4 4 4, second placement
     - 5
     - 300 to 444, skew 144
     - 309 to 600, skew 291
     - -574.8, -119.9 (global route)
   * - T10
     - as T9, gate clones of 8 registers
     - 5
     - 305 to 451, skew 146
     - 323 to 508, skew 185
     - -559.9, -45.0 (global route)
   * - T11
     - as T4, clones on leaves of their own, second placement
     - 5
     - 311 to 449, skew 138
     - 324 to 510, skew 186
     - -452.1, -52.2 (global route)

T8 to T10 ended with 36 to 39 overflows after the 20 rounds of the map's
global route (T4 with 4), and their detours show in the global route's
figures. T8's single trunk stage also took two buffers from the repair after
the tree, on nets the hook had not planned. Where the slack column says
global route, the stage's own figures were not read.

The global route of T0 was read once from saved guides, which left many clock
nets without wires (0 fF on the trunk), so its figures are not used, and the
route in the same session replaced that method. T1 and T2 were judged the same
way and are not used either.

T4's stages on the global route, from the report ``groute_tree_tree_groute.txt``:

.. code-block:: text

   stage                        cell                   out ps   step fanout  hpwl um  wire fF
   u_core_or.three_inputs       OR3x4_ASAP7_75t_SL       74.6   29.8      1     51.6     9.01
   clock_trunk34339             BUFx16f_ASAP7_75t_SL    103.7   29.1      1     45.7     8.03
   clock_trunk34340             BUFx16f_ASAP7_75t_SL    132.4   28.7      4    270.2    56.86
   core_tree_0_852              BUFx16f_ASAP7_75t_SL    204.4   72.0      4    222.6    41.96
   core_tree_1_798              BUFx16f_ASAP7_75t_SL    244.0   39.6     10    108.0    31.64
   core_tree_2_771              BUFx12f_ASAP7_75t_SL    282.5   38.5      4     72.4    18.84
   core_tree_3_767              BUFx12f_ASAP7_75t_SL    318.9   36.4      2      2.4     0.64
   core_tree_4_765              BUFx12f_ASAP7_75t_SL    347.8   28.9     23     66.5    19.50
   ..._gate_ring.u_cell_clone28 ICGx4_ASAP7_75t_SL      446.4   98.6      9     17.3     3.67
   ...data_q[77]/CLK            sink                    448.1    1.7

Three things set the insertion, and none is the number of levels alone:

* The root net. The trunk's last buffer drives the first level across the
  die (270 um and 57 fF for four buffers in T4, 344 um and 81 fF for eight in
  T6), and the first level then takes 72 to 101 ps.
* The unit gate clone. Behind a leaf net of 20 or more sinks its delay is 99
  to 125 ps at SS, three times the budget's 35 ps, because its input slew is
  slow. Registers straight on a leaf are 100 ps earlier, which is most of the
  skew.
* The builder's leaves. T0's latest register sits behind a leaf net of 152 um
  with 12 loads, whose leaf buffer takes 106 ps; T3 has one of 205 um and
  70 fF, whose leaf takes 406 ps.

The hook's tree takes 40 to 60 ps off the builder's on both estimates, and
no tree meets 350 ps at global route. T11's leaves of clones alone still held
24 clones over 82 um in the banks, where clones outnumber registers, so its
clone took 77 ps; its trunk also took three stages on the second placement,
where T4's took two, and the two placements differ, so T11 does not show
whether separate leaves help. The flow keeps T4's settings, with separate
leaves available but off.

Slack at global route
---------------------

On the route's parasitics T4 misses setup by 377 ps and T6 by 490 ps, at the
unit gate clones' enables: the buffer trees on the enable nets, built on the
placement, have nets of up to 105 fF whose next stage takes 443 ps once
routed. A global route with the flow's repair after it (``SKIP_INCREMENTAL_REPAIR
= 0``, on a copy of T4) found 429 slew misses, inserted 784 buffers in them,
and then repaired setup:

.. code-block:: text

   [INFO RSZ-0034] Found 429 slew violations.
   [INFO RSZ-0038] Inserted 784 buffers in 429 nets.
   [INFO RSZ-0094] Found 1516 endpoints with setup violations.
          0* | ... |  -34.718 | ... | 1516 | u_sched.ahead_index\[6\...
       2269+ | ... |  -11.871 | ... |   53 | u_sched.lookahead_q\[21...

It ended in 66 minutes (35 of them in the timing repair) with 7 endpoints
left, no antenna violation, and hold met within its 10 ps margin:

.. code-block:: text

       final | ... |   -6.524 | ... |    7 | u_egress.entries\[0\].u_gate_fifo.u_cell_clone1/ENA
   [INFO RSZ-0046] Found 1757 endpoints with hold violations.
       final | ... |    8.685 |   0.000 | u_stage_out.entries[2].data_q[396]$_DFF_P_/SI
   [INFO ANT-0002] Found 0 net violations.

So the global route's own repair takes the slack from -377 ps to -6.5 ps,
and the flow now runs it (``SKIP_INCREMENTAL_REPAIR = 0``).

The pass tree
-------------

The committed configuration (commit 2bc8fbb) gives the unit gate clones a
tree of their own with one level less (fanouts 8 and 16, against 8 8 8 for the
registers) and a single BUFx24 trunk stage, to clock the clones earlier by
about their own delay. On the second placement, ``make cts`` on four threads:

.. code-block:: text

   [INFO RSZ-0094] Found 1713 endpoints with setup violations.
          0* | ... | -340.413 | ... | 1713 | u_egress.entries\[0\].u_gate_fifo.u_cell/EN
       final | ... | -107.921 | ... |  528 | u_egress.entries\[1\].u_gate_fifo.u_cell/ENA
   [INFO RSZ-0046] Found 7240 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6092 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   cts: cells 114403
   cts: setup_wns_slow_ps -108.5
   cts: hold_wns_fast_ps -61.9

Clocking the clones earlier took their enables' time: the egress FIFO gate,
whose enable follows ``m_axis_tready``, started 340 ps short and ended 108 ps
short, and hold repair ran out of buffers at -61.9 ps. The shallower clone
tree is therefore the wrong way to balance the clones. The commit after this
record sets the flow back to T4's tree (fanouts 4 4 4 4 2 for every sink, a
BUFx16f trunk stage every 45 um), the best of R23 at global route, and the next
tree keeps the clones at the registers' depth and speeds up the clone stage
itself.

On its global route (``make groute-tree``, 20 rounds, no overflow), the pass
tree gives 244 to 447 ps at SS with 203 ps of skew, setup -297.5 ps and hold
-60.2 ps at FF before any repair there. Its latest register shows what the
clone stage costs with a sharp input: behind a leaf net of 15 clones over
20 um the clone takes 38.5 ps, against 99 to 125 ps behind leaf nets of 23
sinks in T4 and T6. The repair after the tree put two buffers (``wire*``) on
the long single trunk stage's nets, which the hook did not plan:

.. code-block:: text

   stage                        cell                   out ps   step fanout  hpwl um  wire fF
   u_core_or.three_inputs       OR3x4_ASAP7_75t_SL       79.9   35.5      1     91.1    15.75
   clock_trunk34627             BUFx24_ASAP7_75t_SL     124.5   44.6      4    130.8    25.58
   wire34634                    BUFx16f_ASAP7_75t_SL    154.5   30.0      5    161.0    33.21
   wire34632                    BUFx12f_ASAP7_75t_SL    223.7   69.2      3    164.2    31.59
   core_tree_0_652              BUFx16f_ASAP7_75t_SL    341.8  118.0     16    138.0    35.24
   core_tree_1_640              BUFx16f_ASAP7_75t_SL    404.1   62.3     15     20.0     6.33
   ..._gate_ingress.u_cell_clone53 ICGx4_ASAP7_75t_SL   442.6   38.5     16     18.3     5.87
   ...in_data_q[384]/CLK        sink                    447.0    4.5

.. image:: r23_congestion.png
   :alt: Congestion map of R23's pass tree on the global route
   :width: 600

The congestion map of the same route: the macros and the channels between the
data macros are red, since the macros block the lower layers, and the
calendar's registers in the south-east show their placement in rings.

Picture
-------

.. image:: r23_floorplan.png
   :alt: Floorplan of R23 after the clock tree, cells coloured by unit
   :width: 600

The second placement after the pass tree, drawn by
``scripts/floorplan_picture.tcl``: the banks' cells (cyan) in the columns
between the data macros, the ingress (green) to the west, the egress (yellow)
to the east and north, staging (magenta) in the middle, the enqueue unit,
scheduler, calendar and descriptor store (red) along the south, the reference
count, free cells and arbiter (dark green), and the APB registers and clock
switch (dark magenta) in the south-west corner.

Not done
--------

No detailed route, extraction, GDS or sign-off run was made from R23, so the
routed checks stand at R20's figures in ``signoff/pending``. The figures of
T5, T7 and T8 are partial where the table says so. The global route of the
pass tree is the only one on the second placement.
