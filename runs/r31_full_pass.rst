R31: the full pass with R26's tree, R30's grid and a slew repair after the hold repair
=====================================================================================

The frozen RTL (72bbf7d) with the flow of commit d8a7dab, built from an
empty build folder by ``make finish`` on eight threads (the pinned count)
on a new machine, each stage rerun only when its inputs' content changes.
Against R30 (runs/r30_full_pass.rst) the pass changed two things:

* the tree of R26 again (``CLOCK_TREE_WEIGHTED = 0``,
  ``CLOCK_TREE_LEAF_SPAN = 0``, no ``CLOCK_TREE_REGISTER_CELL``), since
  R30's tree, weighed by registers, spread wider on its routed wires
  (208.6 ps of skew against R26's 157.5);
* a hook after the global route's own repairs
  (``flow/scripts/groute_repair.tcl``, ``POST_GLOBAL_ROUTE_TCL``) that runs
  the slew and capacitance repair once more, with the route's 20% margin and
  the HB delay cells barred as wire buffers, and routes the nets that it
  changed: the flow's global route repairs slew before setup and hold, so
  the delay cells of its hold repair were never held to the slew limit, and
  R30's worst routed path ran through one that drove 32.2 fF at 0.78 ns.

R30's grid (an M8 strap of each rail every lane period), its three pad cells
at the low branch's running-status synchronizer, its enable cures and its
supply hook stay. The routed repairs stay off.

This machine was new to the project this session, and ran every stage about
twice as long as R30's (the tree stage 39 min against 18 and the global
route 88 min against 43, with a CI run and then the trials R32 and R33 on
the other cores; the router's first pass, with the trial R32's global
route beside it for about its first half hour, was 60% done after 38
minutes, where R30's whole first pass took 29). The detailed route was stopped in its first pass, after 38
minutes at 60% of it with 28,748 violations and 36 GB, since it could not
end, with the checks that it needs, inside the session; the run's figures
end at the global route. The flow now keeps the global route and its
repairs as a stage of their own (``make grt``, commit dbe8fcb), so that a
stopped detailed route starts again from the global route's database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 8 min
     - as R26 and R30 (same inputs)
   * - Floorplan, pins, placement
     - 34 min
     - 103,882 placed cells (16,172 um2), 50.4%; setup at SS -4.6 ps
       after the placement's repair; hold at FF -10.3 ps before the tree
       (as R30)
   * - Clock tree and its repair
     - 41 min
     - 1,855 unit gate clones, 840 buffers on 65 gate enable nets, 852 tree
       buffers; core registers' mean arrival 368.3 ps at SS on the
       placement estimate, port registers from -49.1 to +87.7 ps about it,
       812 over 5% of the period (R30's weighed tree: 87 over); 22 clock
       delay buffers on 22 gates whose enables missed setup; three pad
       cells; setup repair from -187.5 to -5.9 ps (836 endpoints), hold
       repair with 5,595 hold cells; 113,953 cells (17,765 um2, 52.2%),
       6,313 hold cells, 3.6% SLVT; setup at SS -5.0 ps (TNS -29.1 ps),
       hold at FF met
   * - Global route and its repairs
     - 88 min
     - no overflow, 1,831,986 um; slew repair 20% under the limits: 276
       violations, 435 buffers on 261 nets (633 s); setup and hold repair
       (52 min): setup on 1,441 endpoints to -5.9 ps, then hold on 1,361
       endpoints to +10.0 ps at FF with 1,283 hold cells; the new hook
       then read setup at SS -72.3 ps and 15 slew misses, repaired 26 slew
       misses with 41 buffers on 23 nets and left setup at -64.6 ps, hold
       -1.5 ps, no slew or capacitance miss (293 s)
   * - Detailed route
     - stopped after 38 min
     - first pass at 60% with 28,748 violations, 36 GB

The tree on the global route's parasitics (``make groute-tree`` on this
build, four threads, 23 min), against R30's:

.. code-block:: text

   tree placement slow: 21201 registers, insertion 318.1 to 459.8 ps, mean 370.7, skew 141.8 ps
   tree placement fast: 21201 registers, insertion 214.8 to 323.6 ps, mean 253.2, skew 108.8 ps
   tree groute slow: 21201 registers, insertion 325.7 to 462.9 ps, mean 373.7, skew 137.2 ps
   tree groute fast: 21201 registers, insertion 220.4 to 328.1 ps, mean 254.5, skew 107.7 ps

R30's tree gave 371.5 to 548.1 ps and 176.6 ps of skew on the same kind of
report, so R26's tree is 39.4 ps narrower and 85 ps earlier at its latest
register; R26's own routed tree gave 303.0 to 460.5 ps and 157.5 ps of skew.
Both still miss the specification's 350 ps and 80 ps. The latest and the
earliest register, stage by stage at SS on the global route's parasitics:

.. code-block:: text

   stage                        cell      out ps  step fanout hpwl um wire fF
   clock_trunk34062             BUFx16f    153.8  30.5     4   277.5   57.35
   latest:
   core_tree_0_639              BUFx16f    222.5  68.7     4   154.0   32.08
   core_tree_1_638              BUFx16f    267.4  44.9     8   183.6   35.13
   core_tree_2_637              BUFx12f    327.7  60.3     4   106.5   23.69
   core_tree_3_627              BUFx12f    370.8  43.2     2    42.4    7.97
   core_tree_4_626              BUFx12f    414.5  43.7    23    68.3   16.49
   bank[0].u_gate_ingress clone ICGx4      461.2  46.7     8    19.4    3.89
   earliest:
   core_tree_0_213              BUFx16f    217.1  63.3     4   143.9   27.65
   core_tree_1_106              BUFx16f    256.5  39.4     4    45.8   11.49
   core_tree_2_92               BUFx12f    283.3  26.8     4    19.4    5.18
   core_tree_3_88               BUFx12f    303.8  20.5     2     6.8    1.32
   core_tree_4_87               BUFx12f    324.9  21.1    23    11.2    4.98
   (register u_enqueue.far_tail_q[3][9])                      325.7

Both share the port buffer, branch gate and OR3 (71.8 ps) and the trunk
(82 ps to the root net). The two branches differ by 5 ps at the first
level and then by 5, 17, 17 and 23 ps a level: the latest branch's second
to fifth levels drive 106 to 184 um of wire each, the earliest's 7 to
46 um. The latest branch's second level also drives four macro clock
buffers (fanout 8). Setup and hold on this report, before the global
route's repairs: setup -219.4 ps at SS (TNS -37.3 ns), hold -26.1 ps at FF.
The congestion map of this route has no overflow, with M2 at 32.5%, M3
35.7%, M4 27.1%, M5 16.9%, M6 26.0% and M7 7.5% of their capacity; the
macros, which block M1 to M4, show full. The map is the flow's
(``make groute-tree``), reduced to 800 pixels and 128 colours by
ImageMagick's ``convert``:

.. image:: r31_congestion.png

The trial R32 (runs/r32_leaf_balance_trial.rst) put delay chains ahead of
the early leaves on this build's placement, and lost on the global route.

Setup after the global route's hold repair
-------------------------------------------

The global route's own repair left setup at -5.9 ps, but the new hook read
-72.3 ps once the hold repair had put 1,283 hold cells in and the design had
been legalized and routed again where it changed. To find why, a probe
session (``runs/r31_probe_grt.tcl``, eight threads) read the
stage's database (``5_1_grt.odb``) with the constraints of the built tree,
routed it globally again with the flow's layer settings, and read its
parasitics:

.. code-block:: text

   probe: restored setup_wns_ps -147.9 setup_tns_ps -3996.3 hold_wns_ps -4.5 setup_violations 137 hold_violations 31
   probe: 137 failing endpoints, 2 with an HB delay cell on the worst path

The fresh route of the same database reads 83 ps worse than the stage's own
incremental one, so the global route's slack moves by tens of picoseconds
between routes of one placement. Only 2 of the 137 failing endpoints have a
hold delay cell on their worst path. The worst path:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
                             387.0  u_free_cells.cell_avail[1]/CLK
        2   2.2  38.6   80.9  467.8  .../QN (SDFHx1)
        ...
        8  38.5  15.5   23.8  855.3  place22742/Y (BUFx12f)
        2   1.3  20.6  116.9  972.3  place22741/Y (BUFx6f)
        ...
        5  46.6  14.7   28.9 1106.4  place22209/Y (BUFx16f)
        3   4.1  33.9  216.5 1322.9  place22208/Y (BUFx12f)
        1   0.8  24.5   22.9 1345.8  _161067_/Y (AOI21x1)
                                    1345.9  u_stage_in.link_cell_q[1][7]/D
                             290.7  capture clock (ideal 941.2 + 290.7)
                            -147.9  slack (VIOLATED)

Two of the placement's repair buffers drive nets of 38.5 and 46.6 fF whose
far loads see about 95 and 190 ps of wire (the delay of the next line less
its cell's), and the capture register is clocked 96 ps before the launch
register. The slew repair does not look at such wire delay, and the hold
repair does not cause it. In the same session a setup repair that removes no
buffer (``repair_timing -setup -skip_buffer_removal``) met setup with 5
buffers, 115 resizes and 12 pin swaps, and left hold as it was:

.. code-block:: text

       final | ... | 0.011 | ... | 0 | u_calendar.u_sram.u_macro/raddr_in[1]
   probe: after a setup repair that keeps buffers setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -4.5 setup_violations 0 hold_violations 32

The hook (``flow/scripts/groute_repair.tcl``) now runs that setup repair
after its slew repair, and routes the changed nets again. It has not yet run
in a flow stage.

The detailed route
------------------

The route stage started the detailed route at 23:32 and was stopped at
00:14 in its first pass (60% with 28,748 violations, 36 GB of memory); R30's
whole first pass had taken 29 minutes. On this machine the route and the
sign-off checks that it needs could not end inside the session, and the
global route above changes with the hook's new setup repair, so the next
pass starts again from the tree stage's database. No layout of R31 was
drawn, and no ``signoff`` check ran on it.
