R26: the whole sign-off run of the frozen RTL
=============================================

The first whole ``signoff`` run since R20, and the first on the frozen RTL
(72bbf7d). It judged R26's layout (runs/r26_closure_pass.rst) with the views
built from it and the bump plan of design review R50.

What was run
------------

The build is R26's, whose flow inputs are those of every commit since
998ad5d. ``make finish`` at d0b7b20 found the stages up to the detailed route
built and reran only the report-only routed-database change and the finish
stage, and ``make views`` built the hand-off views from that database. A
clean clone at d0b7b20 on an empty build folder, started the same hour, gave
floorplan, placement, tree and global-route databases that are bit for bit
R26's (md5 of 2_floorplan.odb, 3_place.odb, 4_cts.odb and 5_1_grt.odb), so
the flow repeats at its pinned thread count.

``signoff run signoff/tigress_pb.toml --record`` ran at commit eb4514d on 15
cores and took 70 min 31 s; the timing audits of the three modes ran side by
side. A first start at 31eac34 was stopped after a minute, when the structure
check failed on ``apb_paddr[1:0]``, which the APB decode no longer reads
(design review R44); eb4514d lists them under ``[[allow]]`` with that reason.

Verdicts
--------

.. code-block:: text

   PASS  lock, rebuilt, size, structure, placement, design, grid, bench,
         equiv, coverage, power, lvs, macros, parasitics, corners, drc,
         mutants, constrained, exceptions, sdc, routing, goals
   FAIL  gatesim      22 of 24 items passed, 882 s
   FAIL  crossings    14 of 15 items passed, 1081 s
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        64 of 69 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  clocks       14 of 21 items passed
   N/A   frozen, antenna, levels, faults, record
   SIGNOFF FAIL tigress_pb (not signed off): 22 passed; failed: gatesim,
   crossings; open: rtl, ir, slack, clocks, electrical

The two failures were not on the pending list:

* gatesim: the ``core_reset`` run from the second random start fails on the
  synthesized and the final netlist alike. After two core resets and a rate
  switch, three copies due at cycles 1,216 to 1,358 leave 58 to 80 cycles late
  while the egress idles. This is the known weakness of the pending row
  ``release_catch_up`` (after a backlog the scheduler skips empty slots at up
  to eight a cycle), reached here from a random start. The RTL bench's own
  seeds pass. The fix is an RTL change, so the run stands as a pending row.
* crossings: the entry that named the APB scan chain's last register into
  ``scan_out`` matched no crossing. Since 998ad5d the functional modes time
  that port on the APB clock, so the path no longer crosses clocks, and the
  entry was removed.

With both changes ``signoff run --only crossings,gatesim`` gives crossings PASS (14 of 14 items) and gatesim OPEN (22 of 24, the two items under the new pending row).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R26, whole run
     - R20, whole run
   * - Setup slack, SS (``func400``)
     - -88.4 ps (259 endpoints)
     - -259.0 ps
   * - Hold slack, FF
     - -7.2 ps (12 endpoints)
     - -144.7 ps
   * - Port registers from the mean, SS
     - 87.7 ps against 47.1 (405 of 4,723)
     - 155.9 ps
   * - Clock-pin slew, TT
     - 130.8 ps against 60 (8 pins)
     - 87.5 ps
   * - Slew over the limit, SS
     - 174 pins, worst 0.473 ns
     - 348 pins (R25)
   * - Static drop, worst rail
     - 3.12% (VSS)
     - 6.61% (VSS)
   * - Power, workload
     - 205.3 mW (154.1 mW macros)
     - 213.6 mW
   * - Cells, cell area, wire
     - 116,574, 18,084 um2, 1,558,074 um
     - 102,327 synthesized, 17,898 um2, 1,472,490 um
   * - DRC, routing, LVS
     - pass, pass, pass
     - fail, fail, fail

runs/signoff.csv holds the 18 figures that this run recorded.

What stayed open
----------------

Slack, electrical, clocks, ir and rtl fail only on their pending rows, whose
figures this run repeats: setup at SS on the staging-in input paths that
carry the hold repairs' delay cells, slew on 174 pins, port registers on the
die's edges arriving up to 87.7 ps after the mean and a 77.5 um leaf net
behind eight arbiter clock pins, VSS drop at the reference-count macro, and
the rtl check's 5,438 of 21,317 registers that it does not follow through
synthesis (a fault of the command).

The exceptions check passed but noted the hold false path into the low
branch's running-status synchronizer in ``func100`` as in need of the
project's own proof. The rate-switch script, run with that synchronizer's
first stage taking the fall of ``enable_lo`` one edge early
(tests/cases/rate_switch/running_sync_lo_early.patch), fails 3 of its 7
checks, where it passes all 7 without the patch:

.. code-block:: text

   rate_switch: 5326.002 ns switch 1 to 400G requested
   rate_switch: 5412.002 ns switch 1 to 400G done, 2 rate changes, 0 cells held, 707 in, 1070 out
   rate_switch: 5520.327 ns ERROR packet 359 (5 cells) beat 4 carries packet 416 cell 0, last 0, keep ffffffffffffffff
   4 passed, 3 failed

A probe in the patched copy showed both running flags low for one core edge
at 5,345 ns, so the core reset synchronizer, released by their OR, shifts in
a zero. The false path was therefore removed (design review R51), and
``signoff run --only slack --record`` on R26 then gives hold -100.5 ps at FF,
-87.8 ps at TT and -77.4 ps at SS in ``func100`` on that path, which
runs/signoff.csv now holds.
