R41: the pass of the RTL frozen at 5887ec6
==========================================

The RTL frozen at 5887ec6 with the flow of R40 (f1e7edc's, with the outline
fixed in the settings since ae3130c), built by ``make cts FLOW_CORES=8`` in
the main build folder, on eight threads, the pinned count, from synthesis on,
since every stage's inputs changed with the RTL. The pass started at 11:51 UTC
on 2026-12-25 and was stopped in the placement's repair.

The revision since 81e6770 is listed in the specification's RTL freeze
section. For the layout it brings the enqueue unit's store of 32 waiting
packets, ordered by the tick of each packet's next copy, with its two inserts
a cycle and the packet places, the scheduler's lookahead step across a group
boundary, and the fourth tick step of the write tick.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 9 min
     - 124,849 cells of 16,748 um\ :sup:`2` (R40: 109,682 of 14,952) and 18
       macros of 27,072 um\ :sup:`2`; 22,852 flops (R40: 21,603); on the
       frozen die and core, starting utilization 50.9% (the
       floorplan_utilization row)
   * - Global placement
     - 14 min
     - routing overflow 969 at the placer's last timing-driven step
   * - Placement repair
     - stopped after 22 min
     - setup at SS -369.2 ps on 3,198 endpoints before the repair (R40:
       -366.4 ps on 1,953), -99.8 ps when stopped, TNS at the endpoints
       -201.7 ns (R40 at its end: -21.7 ps, -1.38 ns)

.. code-block:: text

   outline: 124849 cells of 16748 um2, macros 27072 um2
   outline: die 301.056 x 294.300 um, core 296.730 x 289.980 um, aspect 1.023, utilization 50.9% (planned 48%)
   [INFO RSZ-0094] Found 3198 endpoints with setup violations.
          0* | ... | -369.185 | ... | 3198 | u_sched.lookahead_select\[30\]$_SDFF_PN0_/D
        200* | ... | -230.605 | ... | 3198 | u_sched.room_distance_q\[7\]$_DFF_P_/D
        400* | ... | -203.305 | ... | 3198 | u_enqueue.wait_q\[0\]\[713\]$_DFFE_PP_/D
       1400* | ... | -139.886 | ... | 3198 | u_calendar.u_sram.u_macro/raddr_in[5]
       2000* | ... | -108.198 | ... | 3198 | u_enqueue.wait_q\[1\]\[604\]$_DFFE_PP_/D
       2260* | ... |  -99.827 | ... | 3198 | u_calendar.u_sram.u_macro/raddr_in[3]

The repair's worst endpoints lie in two places. The scheduler's lookahead
registers (``lookahead_select``, ``lookahead_q``, ``room_distance_q``,
``limit_end``) and the calendar's read address come through the lookahead
step that now reaches into the next group and the lead into the bound's
group (commits f9729a1 and 4d8ee2d), which put a select and the next group's
bits into paths that R39 had just met. The enqueue unit's store entries
(``wait_q``) come through the two inserts a cycle of 5887ec6, which was
judged at about 22 gate levels. Both are RTL paths: at R40's rate the
repair would not close 370 ps, and R38 and R39 closed the scheduler's
earlier misses only by forming the crossing from registers. The pass was
stopped in the repair so that the continuous integration run could take the
machine, and its databases are not kept beyond the global placement.

.. image:: r41_global_placement.png

The globally placed design (``scripts/floorplan_picture.tcl``), coloured by
unit as in the README's picture. The enqueue unit, scheduler, calendar and
descriptor store (red) fill the lower half of the core around the descriptor
and calendar macros.

Not run: the placement's end and its report, the tree, the global and
detailed routes, the views and every routed ``signoff`` check. The next
freeze needs the scheduler's lookahead and the enqueue unit's insert formed
from registers, with the same behaviour in lockstep benches, before the
layout goes on.
