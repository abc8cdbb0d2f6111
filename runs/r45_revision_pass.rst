R45: the pass of the RTL frozen at c247615
==========================================

The RTL at c247615 mends the two cases that tests at the block's ports found
on 3728160 (design review R78 and R79), with the flow of R43 and the global
route's setup repairs held to the worst tenth of the failing endpoints
(66205c8). R43's build folder was lost with the machine, so R45 starts from
synthesis. It was built stage by stage with ``FLOW_CORES=8``, the pinned
count, on 2026-12-26 from 08:30 UTC: synthesis to placement in a scratch
checkout whose RTL and flow settings equal c247615's (same stage hashes),
then ``make grt`` in the main checkout from the kept placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 8 min
     - 138,930 cells of 18,785 um\ :sup:`2` (R43: 140,208 of 18,870) and 18
       macros; 25,397 flops (R43: 25,380); starting utilization 53.3% on the
       frozen outline
   * - Global placement
     - 14 min
     - setup at SS -460.9 ps on the placement estimate with ideal clocks,
       -715.5 ns in all (R43: -376.6 ps, -557.7 ns)
   * - Placement
     - 37 min (repair 35 min)
     - the repair from -461.2 ps on 3,223 endpoints to -70.8 ps on 2,535;
       after legalization setup at SS -71.0 ps with -82.4 ns in all (R43:
       -71.7 ps, -91.4 ns), hold at FF -10.0 ps before the tree; 146,602
       cells of 21,702 um\ :sup:`2` (56.7%)
   * - Clock tree and its repairs
     - 1 h 36 min (R43: 54 min)
     - 1,866 unit gate clones, 865 buffers on 67 gate enable nets, 852
       tree buffers, 187 clock delay buffers on 113 gates whose enables
       missed setup; the setup repair from -164.5 ps on 4,121 endpoints to
       -73.1 ps on 2,819 (-91.4 ns at the endpoints; R43: -196.5 ps on
       3,393 to -83.3 ps), the worst the scheduler's lookahead
       ``lookahead_q``; the hold repair met hold at FF on 8,061 endpoints
       with 7,681 delay cells (+10.0 ps with the 10 ps margin); setup at SS
       -73.1 ps with -90.6 ns in all, 158,275 cells of 23,463
       um\ :sup:`2` (58.7%), 7,579 hold cells, 7.6% SLVT
   * - Global route and its repairs
     - route 26 min; the repairs were running when this record was
       written (from 11:37 UTC)
     - after extra iterations to remove the first pass's overflow, no
       overflow; 2,366,213 um of wire (R42: 2,192,367); M2 46.3% and M3
       47.6% used (R42: 43.8% and 42.5%), M4 37.8%, M6 38.7%; the flow's
       slew and capacitance repair was half through the nets after
       6 min; no slack figure yet

The global placement's worst path now starts at the issue stage's far flag
and runs through the stall terms that c247615 adds to the issue stage's
ready and to the take select's first branch, then the select's fanout of 36
into the release time:

.. code-block:: text

   u_enqueue.p4_far_q/QN                         62.8
   _195581_/Y (AO21x2)                          718.3
   place38521/Y (BUFx5, fanout 36)              987.9
   _197365_/Y (AOI21x1)                        1343.7
   u_enqueue.p4_release_q[20]/D               1343.7   required 882.8   slack -460.9

The placement's repair brought it back to R43's level, and the worst
endpoints after it are the store's entries ``wait_q``.

.. image:: r45_placement.png

The placed design (``scripts/floorplan_picture.tcl``), coloured by unit as
in the README's picture. The enqueue unit, scheduler, calendar and
descriptor store (red) fill the lower 40% of the core, as in R43.

A probe of the tree stage's database (worst slack per pair of start and
end register groups, placement parasitics and the built tree, SS; 2,743
failing endpoints) finds the misses spread over the scheduler's lookahead,
the descriptor macros' reads into the scheduler's bound and the enqueue
unit's store, each within 11 ps of the worst:

.. code-block:: text

   -73.1    31 u_sched.lookahead_select -> u_sched.lookahead_q
   -72.1    32 u_desc_store.g_macro.u_sram.u_macro -> u_sched.limit_end
   -71.5     1 u_sched.now_low_q -> u_enqueue.rest_begun_q
   -70.1   773 u_enqueue.p4_age_q -> u_enqueue.wait_q
   -69.1     1 u_stage_out.distance_base_q -> u_enqueue.near_q
   -68.7    20 u_sched.lookahead_select -> u_sched.lookahead_read_q
   -66.6   475 u_enqueue.p4_far_q -> u_enqueue.wait_q
   -66.4    26 stg_rq_ready -> u_sched.stg_rq_epoch
   -66.0    22 u_enqueue.queue_read_q -> u_enqueue.p4_release_q
   -65.4     1 u_enqueue.append_pending_group -> u_sched.room_distance_q

Two families are new with c247615: the issue stage's far flag into the
store's entries, through the stall terms of the issue stage's ready (475
endpoints), and the pending copies' groups into the lookahead, through the
first-slot search that now counts them. The queue's front read into the
release time, R43's worst, is 7 ps behind the worst.

The global route stage (``make grt``) starts from the tree stage's kept
database, with its setup repairs held to the worst tenth of the failing
endpoints (``GROUTE_TNS_END_PERCENT``). Its route ended with no overflow,
but with M2 and M3 about three points fuller than R42's, which the
detailed route will feel. Whether the repair cap ends the stage in time and
what slack it leaves are not yet known. Not run yet: the detailed
route, the finish, the views and every routed ``signoff`` check. Each starts
from the last stage's kept database.

``signoff``'s rtl check, whose pending row has a 'tool:' reason, was tried
again on this pass's placed database (``3_place.odb``, 740 s): 11,463 of
23,970 registers' next states and 250 of 2,898 macro inputs differ, with
1,571 RTL registers and 1,481 netlist registers without a partner, so the
fault of the command stands.
