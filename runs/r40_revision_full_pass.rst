R40: the full pass of the frozen revision
=========================================

The RTL frozen at 81e6770 with the flow of the same commit (the flow is
f1e7edc's, with the outline fixed in the settings since ae3130c), built by
``make grt FLOW_CORES=8`` in the main build folder, on eight threads, the
pinned count, from synthesis on (every stage's inputs changed with the RTL).
The
pass started at 02:53 UTC on 2026-12-25.

The revision since 72bbf7d is listed in the specification's RTL freeze
section. For the layout it brings the scheduler's catch-up search, formed
from registers (R39), the enqueue unit's waiting ring, restructured for
timing, and the binding of late copies at issue, which removed the hold.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 6 min
     - 109,682 cells of 14,952 um\ :sup:`2` and 18 macros of 27,072
       um\ :sup:`2`; die 301.056 x 294.300 um, core 296.730 x 289.980 um,
       starting utilization 48.8% (the floorplan_utilization row)
   * - Placement and its repair
     - 40 min
     - 114,222 cells of 17,228.5 um\ :sup:`2` (51.5%), 3.0% SLVT; setup
       at SS -366.4 ps on 1,953 endpoints before the repair, -21.7 ps (TNS
       -1.38 ns) after it; hold at FF -10.1 ps before the tree
   * - Clock tree and its repair
     - 25 min
     - 125,428 cells of 18,930.4 um\ :sup:`2` (53.5%), 7,305 hold cells
       (R34: 6,313), 6.5% SLVT; setup at SS -93.7 ps (TNS -16.3 ns, 200
       endpoints listed), hold at SS and FF met
   * - Global route and its repairs
     - 3 h 31 min
     - no overflow (M2 39.0%, M3 40.6% used), 1,962,799 um of wire, routed
       in 15.5 min; the flow's slew repair 734 buffers on 415 nets; its
       setup and hold repair took 2 h 51 min from -82.1 ps at SS (1,387
       endpoints) to +0.007 ps with 1,205 cells resized and 266 buffers,
       and 647 hold buffers; the hook's repairs left setup at 0.0 ps and
       hold at +2.1 ps, no slew or capacitance miss

.. code-block:: text

   outline: die 301.056 x 294.300 um, core 296.730 x 289.980 um, aspect 1.023, utilization 48.8% (planned 48%)
   [INFO RSZ-0094] Found 1953 endpoints with setup violations.
          0* | ... | -366.406 |  -186244.6 | ... | 1953 | u_stage_in.link_data_q\[0\]\[2\]$_SDFFE_PP0P_/D
       final | ... |  -23.556 |  -116841.9 | ... |  224 | u_desc_store.entry_valid_q\[1\]$_SDFF_PN0_/D
   place: setup_wns_slow_ps -21.7
   place: setup_tns_slow_ps -1376.3
   place: hold_wns_fast_ps -10.1

After the placement's repair the misses are spread thin: the scheduler's bound and
lookahead registers (``limit_end``, ``lookahead_select``, ``lookahead_q``,
54 endpoints to -21.7 ps, from the calendar's pending-slot bits and the
descriptor macro's read data), the enqueue unit's cell bitmap and issue
loads, the free-cell search, the staging-out copy pointers and the staging-in
input registers. The repair spent its first iterations on the staging-in input
paths, as in R38.

After the tree the worst paths run from the free-cell bitmap into the
staging-in registers. They are 93.7 ps short because of the tree: the
launching register sits 434.4 ps behind the root and the capturing one 312.8
ps, where the logic itself takes 875 ps of the 941 ps. The descriptor macros'
address pins and the scheduler's lookahead registers follow, 20 to 60 ps
short. The global route's hook repairs setup after its hold and slew
repairs, which took R34 from -30.2 ps to +0.4 ps:

.. code-block:: text

   cts: cells 125428
   cts: hold_delay_cells 7305
   cts: setup_wns_slow_ps -93.7
   cts: setup_tns_slow_ps -16346.8
   cts: hold_wns_fast_ps 0.0
   u_free_cells.cell_avail[3] (clock 434.4 ps) -> ... -> u_stage_in.done_head_q[1] (clock 312.8 ps)  -93.7 ps

.. image:: r40_placed.png

The placed design (``scripts/floorplan_picture.tcl``), coloured by unit as in
the README's picture.

The global route ran in a second session, from the tree stage's saved
database. Its repair spent most of its 2 h 51 min between -35 and -13 ps on
the scheduler's lookahead registers (``lookahead_q``, ``lookahead_select``,
``lookahead_read_q``, ``late_slot``), which start from the calendar's
pending-slot bits and the descriptor macro's read data:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 1387 endpoints with setup violations.
          0* | ... |  -82.066 | ... | 1387 | u_stage_out.distance_q\[31\]$_DFF_P_/D
       final | ... |    0.007 | ... |    0 | u_enqueue.p4_tick_plus_q\[2\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 647 hold buffers.
   Took 10291 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   groute_repair: after setup_wns_ps 0.0 hold_wns_ps 2.1 slew_violations 0 cap_violations 0

The database was written, but the stage's stamp was not: the first start of
the stage, stopped at its congestion iterations, moved the second start's log
away as it exited, so the flow's last step found no log to move and failed.
Tests at the ports then found more defects in the RTL of 81e6770 (design
review R70 to R72), so its layout stops at the global route, and the layout
of the next freeze starts from synthesis (R41).

Not run: the detailed route, the routed-database change, the views and every
routed ``signoff`` check.
