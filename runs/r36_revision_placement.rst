R36: placement of the RTL revision's scheduler mends
=====================================================

The flow of commit 1ec1ded, on six threads of a new machine with an empty
build folder, to the end of placement (``make place FLOW_CORES=6``,
synthesis included), to judge the timing of the first RTL mends after
72bbf7d before the rest of the revision: the slot in service that closes
ahead of late appends (700f0a9), the long step over empty groups and the
chained close (aa4426d, c6811cc), on the frozen outline of 202f691. The
later mends of the revision (the reset opening, the walk at rest, the delay
near -2\ :sup:`31`, the lead past empty groups) were not in it.

What was run
------------

Synthesis, floorplan, global placement and placement with its timing repair,
48 minutes in all (18:18 to 19:06 UTC on 2026-12-24). No tree, route or
sign-off check followed, since the timing decided the next step.

.. code-block:: text

   outline: 103205 cells of 14224 um2, macros 27072 um2
   outline: die 301.056 x 294.300 um, core 296.730 x 289.980 um, aspect 1.023, utilization 48.0% (planned 48%)
   [INFO RSZ-0094] Found 2612 endpoints with setup violations.
          0* | ... | -444.572 |  -273161.2 | ... | 2612 | u_sched.lookahead_select\[9\]$_SDFF_PN0_/D
       final | ... | -139.254 |  -152897.0 | ... |  488 | u_sched.lookahead_select\[20\]$_SDFF_PN0_/D
   place: setup_wns_slow_ps -138.0
   place: setup_tns_slow_ps -14020.9
   place: hold_wns_fast_ps -10.3

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 72bbf7d (R31's placement; the synthesis of CI's run at 202f691)
     - R36 (1ec1ded, 294.300 um die)
   * - Synthesized cells, area
     - 101,699, 14,134 um\ :sup:`2`
     - 103,205, 14,224 um\ :sup:`2`
   * - Starting utilization
     - 47.9% on the frozen outline
     - 48.0%
   * - Placed cells, area, utilization
     - 103,882, 16,172 um\ :sup:`2`, 50.4%
     - 107,882, 16,462 um\ :sup:`2`, 50.6%
   * - Setup at SS before the placement's repair
     - -169.1 ps (R23)
     - -444.6 ps, 2,612 endpoints
   * - Setup at SS after it
     - -4.6 ps
     - -138.0 ps, TNS -14.0 ns
   * - Hold at FF before the tree
     - -10.3 ps
     - -10.3 ps

Diagnosis
---------

About a hundred scheduler endpoints end between -110 and -138 ps
(``lookahead_select``, ``lookahead_q``, ``lookahead_index``,
``room_distance_q``, ``lookahead_distance_q``). The worst path runs 35 cells
from ``room_distance_q[0]`` through the long step's room, limit and reach
arithmetic, the group picks and the step's select into
``lookahead_select[20]``: 1,031 ps against 893 ps required. The mends put
the whole long step into the cycle that also forms the close's candidates,
where 72bbf7d had only the short step. The other misses after the repair are
the staging write outputs (``stg_wr_data``, -12 to -31 ps), as in R26 and
R30.

Fix that followed
-----------------

Commits 3e7d1dc, b89f174 and e4f3ef4 search past empty groups on absolute
group numbers: the bound that the long step may not pass is held as a
one-hot group select in registers, and a scan from the group after the
lookahead stops at the first non-empty group or at the bound, so no
rotation, sum, encoder or decoder stays between the registers and the
lookahead select or the calendar read address. The release run's log is the
same to the cycle. Placement of b89f174 (R37, the same command, in a build
folder of its own, 21:10 to 22:00 UTC):

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
     - R37
   * - Setup at SS before the placement's repair
     - -444.6 ps
     - -336.9 ps (worst start point in the staging-in engine)
   * - Setup at SS after it
     - -138.0 ps, TNS -14.0 ns
     - -31.7 ps, TNS -3.07 ns
   * - Hold at FF before the tree
     - -10.3 ps
     - -10.1 ps
   * - Placed cells, area
     - 107,882, 16,462 um\ :sup:`2`
     - 112,015, 16,923 um\ :sup:`2`

R37 still has 36 scheduler and calendar endpoints worse than -20 ps. The
worst runs from ``lookahead_select[13]`` through the calendar's lookahead
group, the step's reach, ``advanced_cross`` and the long step's select into
``lookahead_q[18]`` (915.4 ps against 883.7 ps). The next step forms each
step's crossing target from registers a cycle ahead, so that the late
crossing passes one mux. e4f3ef4, which drops 96 first-slot registers, was
synthesized (14,544 um\ :sup:`2` with the enqueue unit of that time) but not
placed. No layout of the revision exists: R26, R30 and R34 are built from
72bbf7d.

R38 and R39: the waiting ring, and the crossing formed from registers
---------------------------------------------------------------------

R38 placed main at ae3130c, which adds the enqueue unit's ring of waiting
packets (c4a3e45, a8bd11c) and e4f3ef4 to R37's scheduler, with the same
command on 2026-12-24 (22:55 to 23:35 UTC). Setup at SS after the repair fell
to -100.0 ps, with 200 endpoints violated: 143 in the scheduler, 51 in the
enqueue unit and 6 in the calendar. Three paths led:

.. code-block:: text

   u_sched.jump_index[7] -> 6 placement buffers -> u_calendar.ahead_nonempty_q   -100.0 ps
   u_enqueue.p4_tick_q[3] -> issue_blocks -> jump -> u_sched.ahead_index[7]       -97.1 ps
   u_sched.limit_within_q -> 32-bit bound mux -> scan -> lookahead_select[5]     -93.6 ps
   u_enqueue.wait_head_q[2] -> ring select -> AND carry chain -> p4_tick_plus_q   -89.6 ps

R39 is R38 with commits 47d7930 and 3f3db62 (merged at dc76899). The long
step's bound is loaded a cycle ahead as a one-hot group select, from the next
tick group, the next lag flag and the group before the next slot in service,
with the close choosing last, so the scan starts from a flop. A crossing step
always ends at the next group's first slot or at the long step's target, so
its tick, distance, select, append test and restart are formed from registers
and the late ``advanced_cross`` only picks among the step within the group,
the crossing target and the appended slot. A lockstep bench that ran
ae3130c's scheduler beside the new one on the same inputs found no output
that differed in any cycle of the twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 (ae3130c)
     - R39 (ae3130c with 47d7930, 3f3db62)
   * - Synthesized cells, area
     - 109,335, 14,889.4 um\ :sup:`2`
     - 109,085, 14,901.6 um\ :sup:`2`
   * - Setup at SS before the placement's repair
     - -300.4 ps, 2,186 endpoints
     - -233.5 ps, 2,111 endpoints
   * - Setup at SS after it
     - -100.0 ps, TNS -35.06 ns
     - 0.0 ps, TNS 0.0
   * - Scheduler and calendar endpoints below 0 and below -20 ps
     - 317 and 258
     - 0 and 0
   * - Placed cells, area, utilization
     - 115,022, 17,262.8 um\ :sup:`2`, 51.5%
     - 113,686, 17,157.5 um\ :sup:`2`, 51.4%
   * - SLVT share
     - 2.9%
     - 2.4%
   * - Hold at FF before the tree
     - -10.1 ps
     - -10.1 ps

R39's worst scheduler path runs from ``u_enqueue.lookup_slot[5]`` through the
calendar's lookahead group and summary and the step into
``u_sched.lookahead_q[27]`` at +1.3 ps, and 184 scheduler and calendar
endpoints lie within 20 ps of zero, so the tree and the route can still cost
them. R39 placed the enqueue unit of ae3130c; its ring paths met after the
repair once the scheduler no longer took the repair's effort, and later
changes to the enqueue unit, the register block, the descriptor store and the
staging-out engine were not in it.
