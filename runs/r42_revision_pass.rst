R42: the pass of the RTL frozen at 16f0395
==========================================

The RTL frozen at 16f0395 with the flow of R40 and R41, built stage by stage
(``make place``, ``make cts``, ``make grt``, each with ``FLOW_CORES=8``, the
pinned count) in a build folder of its own, from synthesis on. The pass
started at 14:09 UTC on 2026-12-25.

The revision since 5887ec6 changes no behaviour (specification, RTL freeze;
design review R73). R41's placement of 5887ec6 (runs/r41_revision_pass.rst)
ended its repair at -75.3 ps with -99.9 ns in all, behind two late terms: the
enqueue unit's write-stage flag, which reached the scheduler's lookahead
through the calendar's view of pending copies, and the near and write-tick
compares in front of the store's 1,440 entry flops. 16f0395 forms each such
term a cycle ahead or from registers.

Global placement trials
-----------------------

Two global placements of the revision's first steps, each from a synthesis
of its own in a scratch build folder and read by one script of worst slack
per pair of start and end register groups (placement parasitics, SS), judged
the changes before the pass. Neither is kept.

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup at SS
     - Worst paths
   * - R41's global placement (5887ec6)
     - -367.1 ps
     - ``append_pending`` into the lookahead (-367.1), the near compare into
       the store (-323.3), ``p4_tick_plus_q`` into the store (-286.9)
   * - Trial A: registered flags and pending groups
     - -329.0 ps
     - the realignment through the write-tick adder into the new flags
       (-329.0), ``pipe_open_q`` into the store (-289.4), the calendar's
       summary into the lookahead (-276.3)
   * - Trial B: A with the scan's reach of the issue's group from registers
     - -277.8 ps
     - the free-cell cache into the staging-in heads (-277.8, as in R40),
       a descriptor macro into ``limit_end`` (-236.4), the lookahead
       (-194.0), the store (-138.1), the realignment into the flags (-137.1)

Trial A's worst path was its own: the realignment picked the write tick's
base ahead of its 16-bit adder. 16f0395 adds the sums with and without a
realignment from registers and lets the realignment pick one.

The assertions
--------------

Each registered or rearranged term has an immediate assertion beside it
that compares it with the term it replaces in every cycle after reset. The
twelve bench runs pass with them on 16f0395 (``make bench``, and ``make
function``: coverage 99.6% of lines and 98.6% of branches, 26 of 30
mutants and 16 of 20 in control logic, 24.9 s of simulation). The new draw
left five survivors on the lines of the revision and of the scheduler's
step; four bench phases answer them, and at 355c8d2 ``make function`` reads
99.6% and 98.5%, 29 of 30 and 18 of 20, in 22.7 s of simulation (the
pending row mutant_survivors). The assertions do not count there, since the
mutation check simulates the RTL without them. Seven of
the eleven assertions were each seen to fail: a scratch copy of the RTL took
one fault at a time from a plusarg, and the release, copies and tick_shift
runs of a bench built on it stopped at the assertion named below, while the
copy without a fault passed all three. The assertions on the write stage's
pending group, on the two stages' slot offsets and on the lookahead's group
select were not given a fault of their own.

.. list-table::
   :header-rows: 1

   * - Fault in the scratch copy
     - Assertion that failed (first cycle, release run)
   * - near flag loads the other candidate
     - ``near_q`` (9,735 ns)
   * - tick stage's flag loads the other candidate
     - ``new_begun_q`` (185 ns)
   * - rest's flag takes the new packet's sum on a take from the store
     - ``rest_begun_q`` (186 ns)
   * - issue flag ignores the late binding
     - ``issue_ahead_q`` (9,737 ns)
   * - lookup stage's group not cleared when the stage empties
     - ``lookup_pending_group_q`` (188 ns)
   * - scan range starts a group late
     - ``issue_reached`` (237 ns)
   * - write tick ignores a realignment
     - ``write_tick_next`` (2,197 ns)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 8 min
     - 127,091 cells of 16,982 um\ :sup:`2` (R41: 124,849 of 16,748) and 18
       macros of 27,072 um\ :sup:`2`; 22,936 flops (R41: 22,852); starting
       utilization 51.2% on the frozen outline
   * - Global placement
     - 12 min
     - setup at SS -257.6 ps on the placement estimate (R41: -367.1 ps)
   * - Placement
     - 50 min (repair 48 min)
     - the repair from -255.6 ps on 3,129 endpoints to -55.8 ps on 1,691
       (R41: -369.2 ps on 3,198 to -78.0 ps on 2,774); after legalization
       setup at SS -53.2 ps with -37.8 ns in all (R41: -75.3 ps, -99.9 ns),
       hold at FF -10.1 ps before the tree, 133,599 cells of 19,617
       um\ :sup:`2` (54.3%)
   * - Clock tree and its repairs
     - 1 h 35 min
     - setup at SS -68.2 ps with -72.2 ns in all after the tree's setup
       repair (from -167.0 ps on 3,062 endpoints to -67.8 ps on 2,374);
       the hold repair stopped at its buffer limit (RSZ-0060) with 8,434
       endpoints found and hold at FF -41.9 ps (-0.9 ns), the worst the
       high branch's running-status synchronizer and short scan paths
       (R40's tree met hold); 145,014 cells of 21,343 um\ :sup:`2` (56.3%),
       7,465 hold cells, 7.1% SLVT
   * - Global route and its repairs
     - stopped after 1 h 55 min, in the setup repair
     - no overflow (M2 43.8%, M3 42.5% used), 2,192,367 um of wire; the
       flow's slew repair 877 buffers on 557 nets; its setup repair from
       -75.3 ps on 2,307 endpoints (-65.6 ns at the endpoints; R40: -82.1
       ps on 1,387, -28.5 ns) stood between -58.8 and -145.0 ps after 1,200
       moves (-43.8 to -95.2 ns), at about 17 moves a minute against R40's
       20

.. code-block:: text

   [INFO RSZ-0094] Found 3129 endpoints with setup violations.
          0* | ... | -255.648 | -215619.7 | -494965.3 | 3129 | u_sched.lookahead_q\[20\]$_SDFF_PN0_/D
       1270* | ... | -102.304 | -163208.4 | -187226.2 | 3129 | u_sched.lookahead_q\[27\]$_SDFF_PN0_/D
       2510* | ... |  -72.454 | -142218.2 | -127770.9 | 3129 | u_calendar.u_sram.u_macro/raddr_in[0]
       final | ... |  -55.832 | -132087.4 |  -40687.7 | 1691 | u_enqueue.p4_release_q\[27\]$_DFFE_PP_/D
   place: setup_wns_slow_ps -53.2
   place: setup_tns_slow_ps -37818.8
   u_enqueue.wait_q[1][602]$_DFFE_PP_/D   877.10  930.29  -53.18 (VIOLATED)
   u_sched.room_distance_q[5]$_DFF_P_/D   890.11  942.53  -52.42 (VIOLATED)
   u_sched.lookahead_q[22]$_SDFF_PN0_/D   889.49  941.20  -51.72 (VIOLATED)

The worst endpoints after the placement are still the store's entries and
the lookahead's registers, now within 55 ps, with the calendar's read
address and the issue stage's release time beside them. The placement misses
the target of -47 ps by 6 ps, and leaves the rest to the global route's
repair.

.. image:: r42_placement.png

The placed design (``scripts/floorplan_picture.tcl``), coloured by unit as in
the README's picture: the enqueue unit, scheduler, calendar and descriptor
store (red) fill the lower 40% of the core around the descriptor and
calendar macros, as in R41.

The global route's repair moved slowly: its endpoint total fell from -65.6
to -43.8 ns in its first thousand moves and rose again to -95.2 ns when a
move reached the store's entries, and at R40's pace it would need four to
five hours where R40's took 2 h 51 min. It was stopped with the session, so
the global route starts again from the tree stage's saved database, whose
stamp is kept.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2192367 um
   [INFO RSZ-0094] Found 2307 endpoints with setup violations.
          0* | ... |  -75.333 | -153135.5 |  -65610.2 | 2307 | u_sched.lookahead_dista...
       1010* | ... |  -58.825 | -142776.7 |  -43785.1 | 2307 | u_enqueue.p1_...
       1200* | ... | -144.997 | -146670.4 |  -95219.0 | 2307 | u_enqueue.wait_q\[0\]\[247\]...

A second session started the global route again from the tree stage's
database, on eight threads. The route took 22 minutes with no overflow, the
slew repair 18 minutes (877 buffers on 557 nets, as before), and the setup
repair ran 1 h 46 min from -75.3 ps on 2,307 endpoints to -52.2 ps, with the
endpoint total down from -65.6 to -27.6 ns after 1,990 moves (about 19 a
minute). It was stopped there, because the revision after 16f0395 (design
review R74 to R77) replaced the RTL, and R43 lays that revision out from
synthesis.

.. code-block:: text

          0* | ... |  -75.333 | -153135.5 |  -65610.2 | 2307 | u_sched.lookahead_dista...
       1610* | ... |  -56.175 | -141308.6 |  -34223.6 | 2307 | u_desc_store.entry_data_q\[0\]\[44\]...
       1990* | ... |  -52.168 | -140638.0 |  -27577.8 | 2307 | u_enqueue.p4_release_q\[12\]...

Not run: the global route's end, the detailed route, the views and every
routed ``signoff`` check.
