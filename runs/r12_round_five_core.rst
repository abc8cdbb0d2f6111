R12: the fifth round's core loop
================================

The RTL of commit 8ba487c (the fifth timing round in the scheduler, calendar,
descriptor store and enqueue, on top of R11's edge units) with the flow of
commit b3ae033. Eight threads, ``make place`` and ``make cts``.

.. code-block:: text

   synth: cells 101939
   place: cells 103856
   place: utilization_pct 50.3
   place: setup_wns_slow_ps -124.4
   place: setup_tns_slow_ps -20636.5
   place: hold_wns_fast_ps -10.1

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R10 (7972f7a)
     - R11 (c7d9449)
     - R12 (8ba487c)
   * - WNS at SS (ps)
     - -173
     - -236
     - -124
   * - TNS at SS (ns)
     - -34
     - -59
     - -21
   * - Failing endpoints
     - 684
     - 851
     - 376
   * - Placed cells
     - 103,304
     - 103,569
     - 103,856

The failing pairs of units, worst first:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst (ps)
     - Endpoints
   * - descriptor macro read data, scheduler lookahead
     - -124
     - 181
   * - scheduler jump index, jump group
     - -116
     - 68
   * - descriptor macro read data, calendar macro address
     - -113
     - 9
   * - scheduler tick ahead, descriptor store write ready
     - -91
     - 68
   * - enqueue tick, scheduler lookahead select
     - -82
     - 4
   * - staging-out reads in flight, bank macro addresses
     - -39
     - 16
   * - free-cell bitmap, free-cell cache index
     - -14
     - 6

The worst paths now start at the descriptor macros' read data, whose tail
match with the slot in service decides the scheduler's close, and at the
scheduler's own jump search. The sixth round (commits a7b9133 and 78c28b8)
lets the close and the jump only select among results formed ahead, and
registers the staging-out read credit's room test.

Clock tree (stopped)
--------------------

The tree step with the flow of commit 170cf1e buffered the cloned gates'
enables (``Inserted 139 buffers in 32 nets``) and balanced the APB registers
with ten buffers (503 against the core's 510 ps under scan_clk). Setup repair
after the tree started from -280 ps and had reached -90 ps after 566 rounds,
against -1,363 ps on R10's tree before the enables were buffered. The step was
stopped there, before hold repair, to give its cores to R13, whose tree has
the macro clock buffers and the faster measurement as well.
