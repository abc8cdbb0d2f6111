R41: the pass of the RTL frozen at 5887ec6
==========================================

The RTL frozen at 5887ec6 with the flow of R40 (f1e7edc's, with the outline
fixed in the settings since ae3130c), built by ``make cts FLOW_CORES=8`` in
the main build folder, on eight threads, the pinned count, from synthesis on,
since every stage's inputs changed with the RTL. The pass started at 11:51 UTC
on 2026-12-25 and was stopped in the placement's repair. At 13:32 the same
day the placement ran again from the kept global placement (``make place
FLOW_CORES=8``, the stamps of the earlier stages still matching) and ended,
and the tree stage, started at 14:00, was stopped at 14:08, when a trial
global placement of the timing revision had shown its gain and R42
(runs/r42_revision_pass.rst) was started from 16f0395.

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
   * - Placement, again from the global placement
     - 27 min (repair 25 min)
     - the repair from -369.2 ps to -78.0 ps on 2,774 endpoints; after
       legalization setup at SS -75.3 ps with -99.9 ns in all, hold at FF
       -10.1 ps before the tree, 130,491 cells of 19,237 um\ :sup:`2`
       (53.8%)
   * - Clock tree
     - stopped after 8 min
     - -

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

The placement's second run ended at -75.3 ps and -99.9 ns, against R40's
-21.7 ps and -1.38 ns, so the global route's repair would have started about
seventy times as far behind as R40's, which took 2 h 51 min. The timing
revision 16f0395 forms the two places' late terms from registers with the
same behaviour, and R42 lays it out instead.

Not run: the tree, the global and detailed routes, the views and every
routed ``signoff`` check.
