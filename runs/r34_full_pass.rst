R34: the full pass with resistance-aware layer assignment and less M2 in the global route
==========================================================================================

The frozen RTL (72bbf7d) with the flow of commit f1e7edc, built by
``make finish`` on eight threads (the pinned count) in R31's build folder,
each stage rerun only when its inputs' content changes: synthesis,
floorplan and placement are R31's (their inputs did not change), and the
tree stage ran again, since the tree stage's script changed in 6178302 (a
shared procedure for its delay chains). Against R31 (runs/r31_full_pass.rst)
the pass changes the global route and what follows it:

* the global route keeps back half of M2 and 35% of M3 (R31: a quarter of
  each), where the cells' pins are reached (commit 8919ad0), for the
  detailed route's first passes, whose violations lay mostly on M2 at the
  pins (R20: 17,478 end-of-line keep-outs among 62,000);
* the global route and the incremental routes of its repairs assign layers
  by resistance on the nets that time worst (``global_route
  -resistance_aware``, ``ENABLE_RESISTANCE_AWARE = 1``, commit f1e7edc);
* the global route's hook runs, after its slew repair, the setup repair
  that keeps every buffer (commit f590b21), which R31 had shown in a probe
  only.

The stage was first started with the M2 setting alone (commit 8919ad0) and
stopped 45 minutes in, during its setup repair, once the probes below had
shown what the resistance-aware assignment gains; it started again from the
tree stage's database with both.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis, floorplan, placement
     - (R31's)
     - 103,882 placed cells, setup at SS -4.6 ps after the placement's
       repair (R31)
   * - Clock tree and its repair
     - 35 min
     - the same figures as R31's, to the cell: 113,953 cells (17,765.4 um2,
       52.2%), 6,313 hold cells, 3.6% SLVT; setup at SS -5.0 ps (TNS
       -29.1 ps), hold at FF met
   * - Global route and its repairs
     - 1 h 42 min
     - no overflow (M2 37.2%, M3 38.4%, M4 31.1%, M5 20.9%, M6 29.0%,
       M7 11.8% of the capacity left after the adjustments), 1,875,522 um
       (R31: 1,831,986 um, M2 32.8%), first route 33 min; slew repair 20%
       under the limits: 411 violations, 735 buffers on 396 nets (19 min);
       setup repair from -30.2 ps (545 endpoints, TNS -5.4 ns; R31: -149.2
       ps, 1,441 endpoints, -37.5 ns) to +0.19 ps with 42 buffers, 121
       resizes and 11 buffers removed; hold repair of 772 endpoints to
       +10.0 ps at FF with 689 hold cells (R31: 1,283); no antenna
       violation; the hook then read setup at SS -0.9 ps, hold +1.4 ps and
       no slew or capacitance miss, repaired 5 slew misses of the
       incremental route (2 buffers), and its setup repair left +0.4 ps
       with hold +1.4 ps, no slew or capacitance miss (10 min)
   * - Detailed route
     - running at this record's commit (started at 05:51)
     - 46,066 violations after the first pass (59.5 min; R30: 58,244 in
       29 min on the earlier machine; R31 was stopped at 60% of its first
       pass with 28,748, where this route had 23,136), 8,208 after the
       second (69.6 min; R30: 11,878); peak 45.4 GB on eight threads. The
       tree trial below was paused and then stopped to keep the route out
       of swap

Probes on R31's global route database
-------------------------------------

Four probe sessions read the database that R31's global route stage wrote
(``5_1_grt.odb``, with its repairs and hold cells), with the constraints of
the built tree, routed it globally again and read slack and the tree on the
route's parasitics (``runs/r34_probe_route.tcl``, two threads each; the
first two ran from a scratch copy of that script without ``-verbose`` and
with R31's adjustments written into it). They change nothing but the route,
so they compare the route settings on one placement:

.. code-block:: text

   probe: res 0 (M2 0.25, M3 0.25) setup_wns_ps -147.9 setup_tns_ps -3996.3 hold_wns_ps -4.5 setup_violations 137 hold_violations 31
   probe: res 1 (M2 0.25, M3 0.25) setup_wns_ps -25.0 setup_tns_ps -246.2 hold_wns_ps -0.7 setup_violations 36 hold_violations 1
   probe: res 0 adj {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.10 M7 0.10} setup_wns_ps -289.6 setup_tns_ps -22986.3 hold_wns_ps -4.7 setup_violations 519 hold_violations 12
   probe: res 1 adj {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.10 M7 0.10} setup_wns_ps -10.0 setup_tns_ps -56.5 hold_wns_ps -1.6 setup_violations 12 hold_violations 1

   tree groute slow (res 0, M2 0.25): insertion 329.2 to 483.6 ps, mean 382.9, skew 154.4 ps
   tree groute slow (res 1, M2 0.25): insertion 308.7 to 446.9 ps, mean 356.2, skew 138.2 ps
   tree groute slow (res 0, M2 0.50): insertion 324.7 to 488.8 ps, mean 380.0, skew 164.0 ps
   tree groute slow (res 1, M2 0.50): insertion 311.0 to 449.1 ps, mean 357.8, skew 138.2 ps

The first line repeats R31's probe to the tenth of a picosecond. Without
the resistance-aware assignment, holding back half of M2 cost 142 ps of
setup and five times the TNS, since the nets it moves off M2 went to the
lower layers' detours and vias, not to the upper layers; with it, the same
setting read 15 ps better than R31's adjustments, and both read over 120 ps
better than without. The assignment also took 20 to 40 ps off the tree's
latest register, whose upper nets then run on the less resistive layers
(M6 and M7 have 12 ohm/um against 19 and 20 on M4 and M5, by the
platform's layer table). The route takes longer with it: the stage's first global
route took 33 minutes on eight threads with it, against 20 at the stage's
first start (the M2 setting alone) and 16 in R31.

The worst path left by the last probe is an input path through two hold
cells, one of which drives 17.0 fF at 397 ps of slew, the class that the
hook's slew repair (HB cells barred as wire buffers) is there to take:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
                            780.7  input external delay
        1   1.4  15.6    3.1  783.8  s_axis_tdata[386] (in)
        1   0.7  34.3   80.9  864.7  hold34803/Y (HB4xp67)
        1  10.5  71.8   48.0  912.7  input501/Y (BUFx2)
        2  17.0 396.7  285.8 1198.5  hold34804/Y (HB4xp67)
                                    1214.0  u_ingress.entries[1].data_q[386]/D
                                    -11.5  slack (VIOLATED)

On the route with both settings the latest and the earliest register,
stage by stage at SS (the shared stages up to the root net end at 149.5 ps
on both):

.. code-block:: text

   stage                          cell      out ps  step fanout hpwl um wire fF
   latest:
   core_tree_0_639                BUFx16f    213.1  63.6     4   154.0   27.55
   core_tree_1_638                BUFx16f    254.4  41.3     8   183.6   30.49
   core_tree_2_637                BUFx12f    305.8  51.4     4   106.5   18.61
   core_tree_3_630                BUFx12f    332.9  27.2     2    37.5    6.17
   core_tree_4_628                BUFx12f    361.1  28.2    23    83.6   21.70
   u_ingress entries[0] clone     ICGx4      448.6  87.4     5     7.7    1.84
   (register u_ingress.entries[0].data_q[406])       449.1
   earliest:
   core_tree_0_213                BUFx16f    206.2  56.7     4   143.9   25.66
   core_tree_1_106                BUFx16f    243.0  36.9     4    45.8   10.23
   core_tree_2_92                 BUFx12f    268.8  25.8     4    19.4    4.82
   core_tree_3_85                 BUFx12f    289.0  20.2     2     6.2    1.34
   core_tree_4_83                 BUFx12f    309.9  20.8    23    14.8    6.08
   (register u_enqueue.work_word_q[0][25])           311.0

The first level now differs by 7 ps (R31's route: 5 ps, and up to 35 ps
between routes). Of the 138.1 ps between the two, 87.4 ps is the unit gate
clone that the latest register sits behind, whose clock comes over a leaf
net of 23 sinks and 83.6 um, while the earliest register sits straight on
a leaf of 14.8 um; 25.6 ps more is the third level, 106.5 um against
19.4 um. The tree settings that R27 tried and R30 built (groups weighed by
registers, leaves cut at 20 um, a buffer ahead of the registers that sit
straight on a leaf) aim at both; R30's tree lost mostly at its first level
on its global route's parasitics (a step of 145.1 ps against 92.7 behind
the root net), where the
resistance-aware assignment now reads 7 ps apart.

A fifth probe (``runs/r34_probe_wide.tcl``, four threads) put a rule of
double width and double spacing on the trunk, the root net and the tree's
first two levels of R31's tree stage database (24 nets) and routed it with
R31's settings. The latest register came 35 ps earlier on the placement
estimate (300.5 to 424.4 ps against 318.1 to 459.8) and 19 ps on the global
route (308.6 to 444.1 ps against R31's 325.7 to 462.9), with the skew
unchanged (135.5 ps against 137.2): the estimates do see a rule's width,
but R25's double-width clock nets broke the kit's width and bend rules
(M4.W.3 to M7.W.3, M6.W.2, M4 and M5 AUX.3; runs/r25_full_pass.rst), and
the gain is the same as the resistance-aware assignment's, so no wide rule
was taken.

The rtl check once more
-----------------------

``signoff run --only rtl`` (signoff 1.6d, four threads, 17 minutes) on
R31's placed database (``3_place.odb``), named as the final database in a
scratch configuration, gave the figures of R26's final netlist:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1001 s
           fail registers: 5438 of 21317 registers' next states differ from the RTL
           fail macros: 173 of 2898 macro inputs differ from the RTL
           note: 59 registers of the RTL have no partner
           note: 34 registers of the final netlist have no partner

So the differences come before the tree and the route, with synthesis, as
the pending row's earlier tries on the synthesized netlist showed; the row
keeps its 'tool:' reason.

A trial tree beside the route
-----------------------------

A trial of the tree settings that R27 tried and R30 built (groups weighed
by registers, leaves cut at 20 um, a BUFx4 ahead of the registers that sit
straight on a leaf), to be judged by ``make groute-tree`` with the
resistance-aware assignment, was started on four threads in a copy of the
build at its placement. Its tree stage reached its setup repair (-38.3 ps
at the egress gate clones' enables, the miss that R28's enable settings met
at global route), and was then paused and stopped after 40 minutes, when
the detailed route's memory reached 44 GB of the machine's 48. It decided
nothing, and stands as the next tree trial.
