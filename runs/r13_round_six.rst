R13: the sixth round's core loop
================================

The RTL of commit a7b9133 (the sixth timing round in the scheduler, calendar,
descriptor store and enqueue) with the flow of that commit. Eight threads,
``make place``.

.. code-block:: text

   synth: cells 102795
   place: cells 103256
   place: utilization_pct 50.2
   place: slvt_pct 0.0
   place: setup_wns_slow_ps -51.7
   place: setup_tns_slow_ps -4194.1

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R12 (8ba487c)
     - R13 (a7b9133)
   * - WNS at SS (ps)
     - -124
     - -52
   * - TNS at SS (ns)
     - -21
     - -4.2
   * - Failing endpoints
     - 376
     - 209
   * - Placed cells
     - 103,856
     - 103,256

The descriptor read data's path into the lookahead went from -124 to -25 ps,
and the scheduler's jump search from -116 to -49 ps. The target of -47 ps is
missed by 5 ps. No failing pair of units dominates any more:

.. list-table::
   :header-rows: 1

   * - From, to
     - Worst (ps)
     - Endpoints
   * - egress hold register, bank 0 data macro enable
     - -52
     - 2
   * - scheduler tick step, jump group
     - -49
     - 102
   * - scheduler slot ahead, descriptor macro enable
     - -46
     - 28
   * - scheduler lookahead select, calendar macro address
     - -42
     - 8
   * - ingress write valid, staging-in link data
     - -38
     - 21
   * - descriptor macro read data, scheduler lookahead
     - -25
     - 16
   * - free-cell bitmap, free-cell cache index
     - -15
     - 2

The staging-out read credit of commit 78c28b8 is not in this run.

Clock tree
----------

The tree step of commit d27eeda: cloned unit gates, a clock buffer for each
macro, the APB balance on a sample of registers, repair_design after the
clones, setup repair, then hold repair that may not take setup slack.

.. code-block:: text

   clock: 490 unit gate clones added
   clock: 849 core registers sampled, mean arrival 484.5 ps at SS
   clock: 7 buffers balance the APB registers
   [INFO RSZ-0038] Inserted 140 buffers in 35 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 9657 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3134 hold buffers.
   cts: cells 117771
   cts: hold_delay_cells 8360
   cts: slvt_pct 5.3
   cts: setup_wns_slow_ps -113.3
   cts: setup_tns_slow_ps -5128.4
   cts: setup_wns_fast_ps 0.0
   cts: hold_wns_fast_ps 0.0

The skew and insertion script on this tree (placement parasitics, late
arrivals, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion, max
     - Insertion, min
     - Skew
     - Macro lead
     - Verdict
   * - ``func400``, slow
     - 523.4
     - 421.3
     - 67.0
     - 45.1
     - FAIL (insertion)
   * - ``func400``, fast
     - 347.9
     - 268.9
     - 52.7
     - 29.9
     - PASS
   * - ``func100``, slow
     - 526.8
     - 424.7
     - 67.0
     - 45.1
     - FAIL (insertion)
   * - ``shift``, slow
     - 525.4
     - 423.4
     - 67.0
     - 45.1
     - FAIL (insertion)

``func100`` and ``shift`` at FF pass like ``func400``. Against R10's tree, skew
at SS fell from 137 to 67 ps, within the 80 ps target, and the macros now lead
the registers' mean by 45 ps instead of lagging by 6.5 ps. Insertion at SS is
still 173 ps over 350 ps (design review R20). The SLVT share is 5.25%.

Hold is met at both corners, and hold repair stopped without reaching its
limit. Of the 8,360 ``HB`` cells, 3,134 came from hold repair; the report
does not say where the rest came from, and that was not traced. Setup after
the tree is -113 ps at SS against -52 ps at placement: the tree's skew and
insertion come on top, and setup repair stopped with RSZ-0062.
