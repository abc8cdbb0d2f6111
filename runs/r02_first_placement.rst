R02: first placement of the full design
=======================================

The whole design at commit 0b82e55, taken through the flow's synthesis,
floorplan, power grid, scan swap and timing-driven global and detailed
placement with four threads (``make place``), at 941.176 ps with both corners,
5% OCV, 28 ps of setup uncertainty and ideal clocks.

.. code-block:: text

   outline: 90433 cells of 11358 um2, macros 27072 um2, core 80063 um2 at 48%
   outline: die 288.768 x 285.930 um, core 284.448 x 281.610 um, aspect 1.010, utilization 48.0%
   place: placed_cells 102536
   place: cell_area_um2 13920.2
   place: utilization_pct 51.2
   place: setup_wns_slow_ps -2085.9
   place: setup_tns_slow_ps -10395951.0
   place: setup_wns_fast_ps -615.0

Timing misses by more than two periods. The worst slack of each pair of units,
read from the placed database at the slow corner, shows where:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Cause
   * - ``u_enqueue``
     - ``u_desc_store``, ``u_enqueue``, ``u_calendar``
     - -2,086
     - a 32-bit tick compare built as a ripple of half adders, then the
       256-way lookup of the target slot's tail, then the write-buffer entry,
       all in one cycle
   * - bank macros
     - ``u_free_cells``
     - -1,631
     - a freed cell from the link macro output updates the 1,024-bit bitmap in
       the same cycle
   * - ``u_stage_out``, ``u_sched``
     - themselves
     - -1,257, -1,150
     - wide compares of the time base and epochs in one cycle
   * - ``u_apb_regs``
     - ``u_enqueue``
     - -975
     - configuration used directly in the enqueue's compute
   * - bank macros
     - bank macros
     - -924
     - the macro-to-macro loop (plan budget 593 ps) carries the ingress and
       staging-in bank choice after the link word's bank decode
   * - ``u_sched``
     - ``u_ingress``, ``u_enqueue``, ``u_stage_in``
     - -794 to -656
     - the time base and its compares fan out unregistered
   * - ports
     - ``u_stage_out``, ``u_ingress``, ``u_egress``
     - -523 to -192
     - ready and tag inputs feed deep logic

Every one of these is logic depth that the RTL can remove, so the next step is
an RTL timing round by unit (enqueue and descriptors, the bank side, the
scheduler with the staging-out engine and the registers), before any flow
setting is tuned. The flow also drops the platform's adder map, which builds
every wide compare and counter as a ripple of half adders.

Not run here: global route, the clock tree and hold. The fast-corner setup miss
of -615 ps comes from the same paths.
