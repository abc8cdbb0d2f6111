R06: global route and congestion map
====================================

Global route of a placement of the RTL of commit 0b82e55 with later edits that
were then in the working tree (before both timing rounds), on the floorplan
with the bank array moved north (``NORTH_BAND`` 16), drawn by
``flow/scripts/groute.tcl`` as ``runs/r06_congestion.png``. It answers the
design review's R12 (staging buses over the bank columns).

.. code-block:: text

   overflow_total 0
   usage_M2_pct 30.93   usage_M3_pct 36.42   usage_M4_pct 29.55
   usage_M5_pct 23.38   usage_M6_pct 25.74   usage_M7_pct 11.79

No layer overflows, and M6, which carries the ingress bus and the two read
chains over the macro rows, is used at 26%. The reserved M7 stripes leave M7 at
12%. The run took 31 minutes of global route. Its placement missed setup by
3,112 ps, so it says nothing about timing, and the two timing rounds since then
have changed the logic; the placements of R04 and R05 were not routed.
