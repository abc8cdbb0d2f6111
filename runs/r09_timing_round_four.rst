R09: placement after the fourth timing round
============================================

The RTL of commit 7972f7a through synthesis and placement (``make place``)
with the flow of commit 1d55884, which names scan_clk apart behind its core
and APB gates as ``scan_core`` and ``scan_apb``. The build folder of this run
was lost with its machine while the clock tree step ran, with its logs; the
figures below were read from its stage reports before the loss, and are given
to the precision that was noted: 99,257 cells and 21,279 flops after
synthesis; 104,196 cells, 50.6% utilization, a WNS of -289.2 ps and a TNS of
-78.3 ns at SS after placement.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R08 (3fe36b0)
     - R09 (7972f7a)
   * - WNS at SS (ps)
     - -284
     - -289
   * - TNS at SS (ns)
     - -120
     - -78
   * - Placed cells
     - 104,763
     - 104,196

What changed: the calendar decodes the look-ahead group, and the late controls
that fan out widest are copied. Total negative slack fell by a third, but the
worst path did not move: R05 and R07, one RTL placed twice, differed by 90 ps,
so a change of 5 ps is within the spread of placement. The worst paths are
still the scheduler's close against itself, and the descriptor store and
calendar loops. The target of -47 ps is missed by 242 ps.

Clock tree (cut off)
--------------------

The hold repair after the tree reported 25,405 endpoints that missed hold,
against 13,634 in R07, before the machine stopped. The scan ports' budgets
count from ``at_mean_arrival scan_clk``, which averages the latency of the
registers that scan_clk clocks. Once every register was clocked by
``scan_core`` or ``scan_apb``, scan_clk had no register of its own, so the
budgets fell back to the bare clock, and ``scan_en``, ``test_mode`` and the
chain inputs then miss hold at every scan flop by its whole insertion delay.
That reading of the constraints was not confirmed on this run, whose database
was lost. The flow's constraints go back to one scan_clk for the core and the
APB registers, and the clock tree step balances the APB registers against the
core under scan_clk instead (R10).
