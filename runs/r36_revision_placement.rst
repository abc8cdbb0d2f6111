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
