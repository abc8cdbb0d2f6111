R07: first clock tree and global route
=====================================

The RTL of commit 4bfa3e1 placed with the flow of commit a76731c (the SLVT
libraries loaded and barred until the clock tree), then the clock tree, hold
repair and global route of that commit's hooks. The stages after placement
were run as ORFS steps on a copy of that commit's flow settings, because the
checkout's RTL had moved on to the third timing round meanwhile. The run
stopped at global route, by the rule that detailed routing starts only with no
overflow and timing nearly met.

Clock tree
----------

.. code-block:: text

   clock: 20 macro clock pins taken off bank\[0\].u_bank.clk
   clock: 10686 sinks on the core clock, centred at 139.6 68.9 um
   clock: trunk buffer clock_trunk36200 at 141.3 37.4 um
   clock: trunk buffer clock_trunk36201 at 139.6 68.9 um
   [INFO RSZ-0046] Found 13634 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6338 hold buffers.
   [WARNING FLW-0982] hold repair stopped early: RSZ-0060

.. code-block:: text

   cts: cells 119658
   cts: hold_delay_cells 6101
   cts: slvt_pct 4.6
   cts: setup_wns_slow_ps -607.7
   cts: hold_wns_fast_ps -134.1
   cts: hold_tns_fast_ps -211718.7

The skew and insertion script on this tree (placement parasitics, late
arrivals, ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion, max
     - Insertion, min
     - Skew
     - Macro lead
   * - ``func400``, slow
     - 742.5
     - 523.7
     - 197.6
     - -38.7
   * - ``func400``, fast
     - 528.4
     - 312.6
     - 180.0
     - -49.3

``func100`` and ``shift`` differ from ``func400`` by under 8 ps. Every figure
misses its target (80 ps of skew, 350 ps of insertion). The tree builder put
each unit gate's 520 to 630 registers four or five levels below the gate, and
matched them on the free branch with a chain of up to ten delay buffers, which
overshot: the free registers and the macros hung on them came out later than
the gated ones, so the macros lag instead of leading. Hold repair then met
13,634 failing endpoints, mostly macro inputs fed from the bank write registers,
and stopped at its limit of 5% new cells with 6,101 ``HB`` cells in. A trial on
the same placement with the unit gates cloned for every 32 registers cut the
skew from 123 to 97 ps with RVT buffers (design review R20), which R09 uses.

Global route
------------

The first attempt held clock nets to M5 and M6 and did not settle. With clock
nets on M4 to M7, 30 rounds of congestion repair took 91 minutes and ended with
overflow (design review R22):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1562728        522048           33.41%             1 /  0 /  1
   M3             2028059        812228           40.05%             0 /  0 /  0
   M4             1610782        509374           31.62%             1 /  0 /  6
   M5             1789666        466168           26.05%             1 /  1 /  6
   M6             1576312        387880           24.61%             1 /  0 / 51
   M7             1063810        127094           11.95%             0 /  0 /  0
   Total          9631357       2824792           29.33%             4 /  1 / 64
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowing routing cells fell from 1,552 after 5 rounds to 59 after 30.
They are horizontal, over and beside bank 1's data macros (x 100 to 140 um,
y 100 to 280 um), in cells with no horizontal capacity left, where M2 and M4
are blocked by the macros and M6 is taken by the grid's via stacks and the
read-data nets. Usage is low overall, so the cause is local. No picture of the
map was made: the map exists only inside the router's session, which ended
with the error.

Not run: detailed route, GDS and ``signoff`` on a layout, since timing is far
from met.
