R43: the pass of the RTL frozen at 3728160
==========================================

The RTL at 3728160 mends the four defects that tests at the block's ports
found on 16f0395 (design review R74 to R77), with the flow of R42 and the
tree's hold repair allowed 7% of the cells instead of 5%. It was built stage
by stage (``make place``, ``make cts``, each with ``FLOW_CORES=8``, the
pinned count) in a build folder of its own, from synthesis on, on
2026-12-25 from 22:28 UTC.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 7 min
     - 140,208 cells of 18,870 um\ :sup:`2` (R42: 127,091 of 16,982) and 18
       macros; 25,380 flops (R42: 22,936); starting utilization 53.4% on the
       frozen outline
   * - Global placement
     - 11 min
     - the timing-driven placement's repair added 2,768 um\ :sup:`2`
       (+10.7%); setup at SS -376.6 ps on the placement estimate with ideal
       clocks, -557.7 ns in all (R42: -257.6 ps)
   * - Placement
     - 26 min
     - the repair from -376.6 ps on 3,318 endpoints to -70.5 ps on 2,402;
       after legalization setup at SS -71.7 ps with -91.4 ns in all (R42:
       -53.2 ps, -37.8 ns), hold at FF -10.1 ps before the tree; 148,302
       cells of 21,817 um\ :sup:`2` (56.8%)
   * - Clock tree and its repairs
     - 54 min (R42: 1 h 35 min)
     - the setup repair from -196.5 ps on 3,393 endpoints to -83.3 ps on
       2,877 (-120.1 ns at the endpoints), the worst into the issue stage's
       release time ``p4_release_q`` (R42: -67.8 ps on 2,374); the hold
       repair met hold at FF within its 7% limit (R42: stopped at 5% with
       -41.9 ps); setup at SS -83.4 ps with -118.2 ns in all, 160,131 cells
       of 23,590 um\ :sup:`2` (58.9%), 7,952 hold cells, 6.0% SLVT

The global placement's three worst paths ran from the queue's read pointer
through the one-hot read of its front entry, the rebuild of the release time
from the front's tick and the issue stage's take select:

.. code-block:: text

   u_enqueue.queue_read_q[21]/QN              59.7
   place53983/Y (BUFx10, fanout 34)          232.9
   _197541_/Y (AND5, front read)             516.2
   _198228_/Y (OA21, tick - 1)               977.7
   _198303_/Y (AOI21, take select)          1251.9
   u_enqueue.p4_release_q[12]/D             1252.5   required 876.1   slack -376.4

After the placement's repair the worst paths were the scheduler's
(``lookahead_select`` into ``room_distance_q``, -71.7 ps, and ``limit_end``,
``cur_q`` and ``lookahead_q``) and 148 of the store's entry flops, but the
tree's setup repair stopped with the queue's path into ``p4_release_q`` at
its worst again, since the tree's skew adds to it.

A probe of the tree stage's database (worst slack per pair of start and end
register groups, placement parasitics and the built tree, SS) finds the
misses spread over the enqueue unit's store and queue and the scheduler's
lookahead, each within 25 ps of the worst:

.. code-block:: text

   -83.4    83 u_enqueue.queue_read_q -> u_enqueue.p4_release_q
   -82.1     6 u_stage_out.distance_base_q -> u_enqueue.near_q
   -82.0    11 u_sched.lookahead_select -> u_sched.lookahead_distance_q
   -82.0  2213 u_enqueue.p3_tick_q -> u_enqueue.wait_q
   -81.1    25 stg_rq_ready -> u_sched.stg_rq_epoch
   -80.4  1007 u_enqueue.p4_age_q -> u_enqueue.wait_q
   -77.6    90 u_desc_store.g_macro.u_sram.u_macro -> u_sched.limit_end
   -71.5   351 u_enqueue.p4_left_q -> u_enqueue.wait_q
   -70.7  1332 u_enqueue.p3_discard_q -> u_enqueue.wait_q

The registered front tried
--------------------------

Commit c3351cd kept the front entry, its copies left and its rebuilt
release time in registers loaded with the next front, so that the take
started from flops, with the same behaviour and an assertion on each term.
Its pass, R44, synthesized 138,078 cells of 18,697 um\ :sup:`2` (53.2%), but
its placement's repair started from -444.3 ps on 3,728 endpoints and ended
at -155.4 ps on 3,433, and the placement at -154.6 ps with -322.3 ns in all
(R43: -71.7 ps, -91.4 ns; 145,114 cells of 21,544 um\ :sup:`2`): the next
front's load follows the issue stage's fire, which starts at the far-list
merge's hold, and the same path reaches the store's entries.

.. code-block:: text

   u_enqueue.merge_armed_q/QN        59.4
   _133094_/Y (OR3x4, the fire)     461.6
   place38120/Y (BUFx3, fanout 31) 1071.7
   u_enqueue.front_q[75]/D         1332.8   required 889.1   slack -443.7
   u_enqueue.wait_q[1][480]/D      1316.5   required 889.1   slack -427.4

So e7d11fb takes c3351cd back, the freeze stays at 3728160, and R43 is its
layout. A front load that the fire only selects, with the pop registered,
was not tried in a layout.

.. image:: r43_placement.png

The placed design (``scripts/floorplan_picture.tcl``), coloured by unit as
in the README's picture. The enqueue unit, scheduler, calendar and
descriptor store (red) fill the lower 40% of the core and reach up the west
edge beside the ingress.

Not run yet: the global route, the detailed route, the views and every
routed ``signoff`` check. Each starts from the tree stage's kept database.
