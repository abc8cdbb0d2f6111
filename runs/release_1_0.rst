Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 hands R26's layout to chip integration with every miss listed.
**The design is not signed off**: ``signoff`` gives no SIGNOFF PASS on it.

What was run
------------

A clean clone of the repository at commit 41f114e, with ``build/`` a link to
an empty folder, ran ``make signoff`` with an empty HOME, from 05:37 to 10:38
UTC on 2026-12-23 (300 min 44 s, 15 cores, the flow pinned at eight threads;
a trial of the next pass ran beside it on six). The command builds the layout
from the RTL (``make finish``), draws the congestion map, builds the views,
runs ``signoff run signoff/tigress_pb.toml`` and then the project's own
checks. Its steps:

.. code-block:: text

   signoff_all: step flow passed
   signoff_all: step congestion passed
   signoff_all: step views passed
   signoff_all: step signoff FAILED
   signoff_all: step floorplan passed
   signoff_all: step rate_switch passed
   signoff_all: step reset_4state passed
   signoff_all: step scan_shift passed
   signoff_all: step slvt_share passed
   signoff_all: step skew_insertion FAILED
   8 passed, 2 failed

The layout is R26's. Its floorplan, placement, tree and routed pictures and
figures repeat R26's: 103,843 cells after placement, 116,574 placed cells,
1,558,074 um of wire and 1,540,540 vias, no router violation, and the routed
picture runs/r26_routed.png is bit for bit the one this run drew (md5
0d2e63b0...). The global route with the tree has no overflow, M2 at 32.17%
and M3 at 35.61% of capacity, as runs/r26_congestion.png shows.

The sign-off verdict
--------------------

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, bench,
         equiv, coverage, crossings, lvs, power, macros, parasitics,
         corners, drc, mutants, constrained, exceptions, sdc, routing, goals
   OPEN  gatesim      22 of 24 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        62 of 69 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  clocks       14 of 21 items passed
   FAIL  record       18 of 20 items passed
   N/A   frozen, antenna, levels, faults
   SIGNOFF FAIL tigress_pb (not signed off): 23 passed; failed: record;
   open: gatesim, rtl, ir, slack, clocks, electrical

Every check that measures the design passed or failed only on its pending
rows. The record check failed on two counts that runs/signoff.csv still held
from R26's whole run at eb4514d: 78 exceptions against 79 recorded and 1,980
excepted endpoints against 1,981. Commit 24c2b6e removed one hold false path
from ``func100`` (design review R51) after that run, and its own
``--only slack --record`` renewed only the slack figures. ``signoff run
--only exceptions --record`` on this run's build then renewed those two
figures, and runs/signoff.csv holds them:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2445 s
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   figures: exceptions=78 excepted_endpoints=1980 max_delays_ns=0.941

The rtl check's pending row has a 'tool:' reason; it was tried again here
with signoff 1.6d and gave the same figures (5,438 of 21,317 registers, 173
of 2,898 macro inputs).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Limit
   * - Setup slack, SS, ``func400``
     - -88.4 ps (259 of 47,247 endpoints, 5.22 ns in all); output setup
       -35.4 ps (42 of 1,280)
     - 0
   * - Hold slack, FF
     - -7.2 ps in ``func400`` and ``shift`` (12 endpoints); -100.5 ps in
       ``func100`` at the low branch's running-status synchronizer (-87.8 at
       TT, -77.4 at SS)
     - 0
   * - Setup slack, ``func100`` and ``shift``, SS
     - +64.6 ps, +106.6 ps
     - 0
   * - Port registers from the mean, SS
     - 87.7 ps (405 of 4,723 over 47.1 ps); ``func100`` 87.7 ps against 77.6
     - 47.1 ps
   * - Clock-pin slew, TT
     - 130.8 ps on 8 of 21,301 pins
     - 60 ps
   * - Slew over Liberty's limit
     - 174 pins at SS, 80 at TT, 134 at FF
     - none
   * - Static drop
     - VDD 2.57%, VSS 3.12% (21.8 mV) at the reference-count macro
     - 3%
   * - Power, workload
     - 205.3 mW (154.1 mW macros, 19.2 mW clock, 2.6 mW leakage)
     - -
   * - Cells, cell area, utilization
     - 116,574 placed, 18,084 um2, 53.0% of the core with the macros
     - -
   * - DRC, routing, LVS
     - pass, pass, pass
     - -

The project's own checks
------------------------

* floorplan rules, rate switch (20 switches, passed), four-state reset (12
  checks passed), scan shift (16 chains flushed, 2,895 cycles) and SLVT share
  (3.11% against 32%) passed.
* skew and insertion: failed, as its pending row says. At SS 303.9 to
  461.4 ps of insertion and 157.5 ps of skew, at FF 207.0 to 331.6 ps and
  124.2 ps, against 350 ps and 80 ps, in every mode.

What is not signed off
----------------------

Every miss stands in ``signoff/pending`` with its figure and cause: setup and
hold (slack), slew (electrical), port-register skew and one clock pin's slew
(clocks), VSS drop (ir), the rtl check (a fault of the command), the
``core_reset`` gate-level run from one random start (gatesim, the backlog
weakness ``release_catch_up``), the tree's skew and insertion, and the
design's own open items (far-packet rate, cell count, mutants, the rate
select rule). The trials R27 to R29 found cures for the clocks, the gate
enables and the drop, which the next full pass takes.
