R01: trial synthesis at full size
=================================

The first synthesis of the whole RTL, at commit 8055f42 with its clock gates,
through the flow's synthesis step (Yosys with ``read_slang``, ABC at the slow
corner, LVT and RVT, 941.176 ps). It fixes the bank count.

.. code-block:: text

   synth: cells 86941
   synth: cell_area_um2 10943.5
   synth: macros 18
   synth: macro_area_um2 27072.4
   synth: flops 14850
   synth: clock_gates 30
   synth: lvt_pct 32.8
   synth: rvt_pct 67.2

The plan estimated 50,000 placed cells with a fifth of them flops. The
synthesized block has 14,850 flops, half again as many, because the four 512-bit
stream and staging paths each hold two to three beats in registers (about 6,100
flops in all) and the calendar keeps 2,570 tail and non-empty flops. The cell
count follows, at about 5.9 cells per flop.

Bank count
----------

``NUM_BANKS`` stays at 4. Three banks would bring the count nearer 50,000 (each
bank brings about 2,500 cells of link queue and read select, and a quarter of
the free-cell logic), but they can't serve four requesters: with the egress and
the staging-out engine each holding a bank and the ingress barred from the bank
of its previous cell, three banks leave no bank for the ingress in some cycles,
so one cell in and one out per cycle fails whenever staging runs. Five banks add
cells, and a second reference-count macro for the 1,280 cells, and move further
from 50,000. Four banks keep the 18 macros of the plan.

.. list-table::
   :header-rows: 1

   * - Banks
     - Macros
     - Cells (estimate from the bank share)
     - One cell in and out with staging
   * - 3
     - 15
     - about 83,000
     - no
   * - 4
     - 18
     - 86,941 (synthesized)
     - yes
   * - 5
     - 22
     - about 91,000
     - yes

Only the four-bank design was synthesized; the other rows scale the bank share
and were not run. The placed count, with buffers, clock tree and hold cells, is
above the plan's 50,000, and the README lists it against that figure.
