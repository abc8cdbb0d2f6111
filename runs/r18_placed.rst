R18: placement with setup repair
================================

The RTL of commit 8d16fa5 (the registered next-slot bit of design review R29,
the staging-in gate enable from registers and the burst entries' load enable
of R28) with the flow of commit e7d5647, which ends placement with setup repair
on every failing endpoint. Four threads, ``make place``.

.. code-block:: text

   outline: 103367 cells of 14202 um2, macros 27072 um2, core 85988 um2 at 48%
   outline: die 301.056 x 294.300 um, core 296.736 x 289.980 um, aspect 1.023, utilization 48.0%
   [INFO RSZ-0094] Found 336 endpoints with setup violations.
          0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -58.675 | -110784.3 | -7605.2 | 336 | u_calendar.service_tail\[5\]$_DFFE_PP_/D
       final |  3 | 90 | 0 | 0 | 3 | +0.0% |   0.077 | -107011.7 |     0.0 |   0 | u_calendar.u_sram.u_macro/raddr_in[1]
   [INFO RSZ-0051] Resized 90 instances: 12 up, 0 up match, 0 down, 78 VT
   place: cells 103716
   place: cell_area_um2 16076.9
   place: utilization_pct 50.1
   place: slvt_pct 0.1
   place: setup_wns_slow_ps 0.0
   place: setup_tns_slow_ps 0.0
   place: hold_wns_fast_ps -10.2

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R15 (f7673c6)
     - R18 before repair
     - R18 (8d16fa5, e7d5647)
   * - WNS at SS (ps)
     - -85
     - -59
     - 0.0
   * - TNS at SS (ns)
     - -6.2
     - -7.6
     - 0.0
   * - Failing endpoints
     - 296
     - 336
     - 0

Until R17 the placed figures were read straight after detailed placement,
with no timing repair but the placer's own sizing. The repair step closed the
last 59 ps with 78 swaps to a faster threshold flavor and 12 upsized cells, and
no new buffer. Placed WNS at SS in ``func400`` meets the -47 ps target. Without
the repair step it would miss the target by 12 ps. The worst paths
before the repair were the scheduler's lookahead into the calendar (the
tail of the slot in service and the macro's read address), as in R17.

The hold figure is that of the ideal clock at FF, before any hold repair.
