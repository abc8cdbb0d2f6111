R11: the fifth round's edge units, and a look-ahead route without overflow
=========================================================================

The RTL of commit c7d9449 (the fifth timing round in the bank loop, the
staging-out sums, the ingress beat count, the APB counters and the north reset
copies) with the flow of that commit, whose global route holds back 25% on M2
to M4, 15% on M5 and 10% on M6 and M7. Eight threads.

.. code-block:: text

   place: cells 103569
   place: utilization_pct 50.5
   place: setup_wns_slow_ps -235.6
   place: setup_tns_slow_ps -59004.2
   groute: overflow_total 0
   groute: usage_M2_pct 28.03   usage_M3_pct 31.16   usage_M4_pct 25.03
   groute: usage_M5_pct 17.15   usage_M6_pct 25.75   usage_M7_pct 7.08

.. image:: r11_congestion.png

The paths of the changed units left the list of failing pairs: the bank loop,
the staging-out sums, the ingress and the staging write valid no longer miss.
The core loop's paths, which this commit did not touch, came out 62 ps worse
than in R10's placement of the same logic (scheduler against itself -236 ps,
scheduler into the calendar -225, enqueue tick sum -220), so the worst slack
moved from -173 to -236 ps. That is within the spread seen between placements
of one RTL (R05 and R07 differed by 90 ps).

The look-ahead global route ends without overflow, where R10's, with a quarter
held back on every layer, left 49. The densest area is still the column of
bank 1 and the north band above it, at M6 usage near its capacity over the
macros.

The clock tree step, with the macro taps of commit b3ae033, showed each macro
pin arriving well after the tree net's buffers that it was hung on: 450 to
566 ps against a target of 410 ps at SS, and 409 to 691 ps after the
correction pass. The core's mean latency rose from 450 to 508 ps, since the
macro pins loaded the leaf nets of the registers. That led to a clock buffer
for each macro (commit 2af0410). The step was then stopped, because R12's
tree covers the same repair hooks.
