R10: synthesis without the generic ABC pass, clock tree and bus congestion
=========================================================================

The RTL of commit 7972f7a (as R09) with the flow of commit 50eb6cc: synthesis
without Yosys's generic ABC pass (``SYNTH_ARGS`` ``-noabc``), SLVT free for
placement repair, one scan_clk for the core and the APB registers, and the new
clock tree hook. Eight threads, ``make place``, ``make groute`` and ``make
cts``.

Placement
---------

.. code-block:: text

   synth: cells 99672
   synth: flops 21290
   synth: clock_gates 50
   place: cells 103304
   place: utilization_pct 50.5
   place: slvt_pct 0.0
   place: setup_wns_slow_ps -173.1
   place: setup_tns_slow_ps -33948.7
   place: hold_wns_fast_ps -10.2

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R09 (7972f7a, 1d55884)
     - R10 (7972f7a, 50eb6cc)
   * - WNS at SS (ps)
     - -289
     - -173
   * - TNS at SS (ns)
     - -78
     - -34
   * - Placed cells
     - 104,196
     - 103,304

The same RTL gained 116 ps from synthesis alone. Without the generic pass, the
mapping to the libraries builds the compares and sums for speed. Placement
repair took no SLVT cell, since the stage runs no setup repair. The failing
pairs of units, worst first:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst (ps)
     - Endpoints
   * - enqueue, scheduler (lookahead)
     - -173
     - 125
   * - enqueue, calendar macro address
     - -143
     - 7
   * - descriptor macro, calendar tail
     - -126
     - 6
   * - descriptor macro, scheduler
     - -122
     - 140
   * - enqueue, enqueue (tick sum)
     - -64
     - 232
   * - bank link macro, data macro enables
     - -37
     - 57
   * - staging-out, staging-out (tick sum)
     - -36
     - 4
   * - core reset copy, ``stg_wr_valid``
     - -22
     - 1

The fifth timing round (commits c7d9449 and 8ba487c) answers these paths.

Look-ahead global route
-----------------------

.. code-block:: text

   groute: overflow_total 49
   groute: overflow_M2 9    usage_M2_pct 33
   groute: overflow_M4 4    usage_M4_pct 30
   groute: overflow_M6 36   usage_M6_pct 25
   groute: overflow_M7 0    usage_M7_pct 9

.. image:: r10_congestion.png

Usage is low overall. The overflowing cells are horizontal, over bank 1's data
macros (x 104 to 137 um) and in the north band above them, on nets of the bank
write and read buses and ``stg_rd_data``. Over a macro, M1 to M4 are blocked,
so M6 is the only horizontal layer, and it had a quarter of its tracks held
back like every other layer. The route after the tree now holds back 10% on
M6 and M7 and 15% on M5, against 25% on the pin layers (commit 50eb6cc).

Clock tree
----------

.. code-block:: text

   clock: 480 unit gate clones added
   clock: 21201 core registers, mean latency 447.5 ps at SS
   clock: scan_clk mean latency 455.3 ps at the core, 308.3 at the APB registers, 0 chain buffers
   clock: scan_clk mean latency 455.3 ps at the core, 449.4 at the APB registers, 7 chain buffers
   [INFO RSZ-0046] Found 11359 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6137 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   cts: cells 115416
   cts: hold_delay_cells 6117
   cts: slvt_pct 4.8
   cts: setup_wns_slow_ps -1362.6
   cts: setup_wns_fast_ps -722.7
   cts: hold_wns_fast_ps -46.8
   cts: hold_tns_fast_ps -14684.4

The scan ports' budgets have their mean arrival again, and the failing hold
endpoints fell from R09's 25,405 to 11,359, most of them scan inputs between
registers on different branches. The APB chain brought the APB registers to
within 6 ps of the core under scan_clk.

Setup after the tree is far worse than placement, for two reasons. The worst
path (-1,363 ps) is the enable of one staging-in gate, which drives its 32
clones across the unit through about 1 ns of unbuffered wire, because the
clones are made after placement repair. The enqueue's tick sum (-138 ps, 452
endpoints under -100 ps in the unit) starts behind two ``HB4xp67`` cells that
hold repair put on a register's output, ahead of both a scan-in branch and the
sum. Commit 8cc424e runs repair_design after the clones and keeps hold repair
off setup slack.

The project's own checks on this tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Skew and insertion, ``func400`` at SS
     - skew 136.9 ps, insertion 441.6 to 585.4 ps, macros 6.5 ps behind
       the register mean; FAIL (80 ps, 350 ps)
   * - Skew and insertion, ``func400`` at FF
     - skew 109.6 ps, insertion 288.4 to 404.0 ps; FAIL
   * - ``func100`` and ``shift``
     - within 28 ps of ``func400``; FAIL
   * - SLVT share
     - 4.82% (5,565 of 115,416 cells); PASS
   * - Drop per bump cell, placed grid
     - 11.5 mV (1.64%) on VDD, 18.1 mV (2.59%) on VSS, both at the
       reference-count and calendar macros; PASS (3%)
   * - Scan shift, netlist of this tree
     - 16 of 16 chains flushed (76 APB flops, 14 of 1,413 and one of 1,399
       core flops); PASS after the change below, and both broken copies fail

The scan shift check first failed chain 9, whose pattern came out one cycle
early: with every cell at zero delay, a register deeper in the tree than the
one before it in the chain took the new value on the same edge. The check's
flop models now give each register output 20 ps of clock-to-output delay, as a
real flop has, so that the chain's connections are what the check tests.

The macros were tapped at 406 to 410 ps against a target of 407.5 ps at their
tap buffers, but arrive later at their own pins, which lie up to 60 um away
and load the net. Commit b3ae033 measures each macro pin and taps once more.
Skew and insertion are still over their targets (design review R20). Not run:
detailed route, since setup misses by over a nanosecond at this tree.
