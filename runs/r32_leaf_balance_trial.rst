R32: balancing the tree's leaves by measured arrival (trial, not kept)
======================================================================

A trial of the tree stage on R31's placement (runs/r31_full_pass.rst): the
flow of commit 41b49bd with ``CLOCK_LEAF_BALANCE_CELL = BUFx4_ASAP7_75t_SL``,
``CLOCK_LEAF_BALANCE_PERCENTILE = 90``, ``CLOCK_LEAF_BALANCE_STEP = 20`` and
``CLOCK_LEAF_BALANCE_MAX = 8``, on a copy of R31's build at its tree stage,
four threads, then ``make groute-tree`` on that copy. It was judged at the
global route and not routed in detail.

Why
---

The tree hook builds levels, not arrivals: R30's stage table showed the
latest and the earliest branch 150 ps apart with the same count of buffers,
since each level's loads and wires differ (runs/r30_full_pass.rst). The
trial measures, after the tree is built and before the macros are hung on
it, the mean arrival at SS of four registers behind each of the 512 leaf
buffers on the placement estimate, and puts a chain of ``BUFx4`` buffers
ahead of each leaf that is early against the 90th percentile of the leaves,
one buffer for each 20 ps, in two rounds. The latest leaves keep their
arrival, so the insertion delay was not to grow.

What the stage printed
----------------------

.. code-block:: text

   clock: leaves before: 512, arrival at SS min 317.4, 10% 320.6, median 335.5, 90% 386.1, max 436.7 ps
   clock: leaves after the first round (436 leaves delayed): 512, arrival at SS min 376.0, 10% 382.7, median 394.6, 90% 403.3, max 436.7 ps
   clock: leaves after the second round (1 leaves delayed): 512, arrival at SS min 376.2, 10% 382.7, median 394.7, 90% 403.3, max 436.7 ps
   clock: 1121 balance buffers on 437 leaves, target 386.1 ps at SS
   clock: 849 core registers sampled, mean arrival 398.6 ps at SS
   clock: 4713 port registers below the tree, from -37.2 to 46.6 ps from the mean at SS, 0 over 5% of the period

R31's own tree stage, without the chains, printed a mean of 368.3 ps and
port registers from -49.1 to +87.7 ps about it, 812 of them over 5% of the
period.

Against R31 at the tree stage and the global route
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R32 trial
   * - Tree, placement estimate, SS (all 21,201 registers)
     - 318.1 to 459.8 ps, skew 141.8
     - 352.0 to 467.2 ps, skew 115.2
   * - Tree, global route's parasitics, SS
     - 325.7 to 462.9 ps, mean 373.7, skew 137.2
     - 364.8 to 489.0 ps, mean 426.1, skew 124.2
   * - Tree, global route's parasitics, FF
     - 220.4 to 328.1 ps, skew 107.7
     - 254.0 to 351.4 ps, skew 97.4
   * - Setup at SS after the tree's repair (estimate)
     - -5.0 ps (TNS -29.1 ps)
     - -7.7 ps (TNS -28.2 ps)
   * - Setup at SS on the global route, before its repair
     - -219.4 ps (TNS -37.3 ns)
     - -241.5 ps (TNS -96.0 ns)
   * - Hold at FF on the global route, before its repair
     - -26.1 ps
     - -27.3 ps
   * - Cells after the tree stage
     - 113,953 (6,313 hold cells)
     - 115,432 (6,592 hold cells)

On the global route's parasitics the latest register is the same in both
(bank 0's ``in_data_q[336]``), and in the trial its first tree level took
103.5 ps where R31's took 68.7, on the same root net: the chains load the
nets at the leaves only, so the difference lies in how the root net was
routed, which the placement estimate does not see. The leaves' spread that
the chains removed on the estimate came back as the tree's nets were
routed, and skew fell by 13 ps while insertion grew by 26 ps at the latest
register and 52 ps at the mean, and setup before the route's repair lost
22 ps and 59 ns of TNS. The setting stays empty. A balance measured on the
estimate cannot hold the routed tree's spread; what the routed wires add
lies in the upper levels (the root net of 277.5 um and 58 fF from one
trunk buffer, and the first levels' 150 to 220 um nets), which is where the
next tree change must go.
