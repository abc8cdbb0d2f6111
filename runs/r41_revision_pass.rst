R41: the pass of the RTL frozen at 5887ec6
==========================================

The RTL frozen at 5887ec6 with the flow of R40 (f1e7edc's, with the outline
fixed in the settings since ae3130c), built by ``make cts FLOW_CORES=8`` in
the main build folder, on eight threads, the pinned count, from synthesis on,
since every stage's inputs changed with the RTL. The pass started at 11:51 UTC
on 2026-12-25. Each stage's database and stamp are kept, so the global route
starts from the tree stage's database.

The revision since 81e6770 is listed in the specification's RTL freeze
section. For the layout it brings the enqueue unit's store of 32 waiting
packets, ordered by the tick of each packet's next copy, with its two inserts
a cycle and the packet places, the scheduler's lookahead step across a group
boundary, and the fourth tick step of the write tick.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis and floorplan
     - 10 min
     - 124,849 cells of 16,748 um\ :sup:`2` (R40: 109,682 of 14,952) and 18
       macros of 27,072 um\ :sup:`2`; 22,852 flops (R40: 21,603); on the
       frozen die and core, starting utilization 50.9% (the
       floorplan_utilization row)
