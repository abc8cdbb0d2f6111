R04: placement after the RTL timing round
=========================================

The RTL at commit 8482270, after one timing round by unit (enqueue and
descriptors, the bank side, the scheduler with the staging-out engine and the
registers), through synthesis and placement with eight threads. The flow
settings are those of commit 3c70a10, which also drops the platform's adder
map. The macro placement script was edited once more while this run was on
its floorplan step, so the committed script may place the macros a little
differently.

.. code-block:: text

   synth: cells 100584
   synth: flops 20938
   synth: clock_gates 39
   synth: lvt_pct 30.3
   synth: rvt_pct 69.7
   synth: slvt_pct 0.0
   place: placed_cells 111488
   place: cell_area_um2 16342.4
   place: utilization_pct 51.2
   place: setup_wns_slow_ps -721.4
   place: setup_tns_slow_ps -644842.4
   place: setup_wns_fast_ps -88.5

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R02 (0b82e55)
     - R04 (8482270)
   * - WNS at SS (ps)
     - -2,086
     - -721
   * - TNS at SS (ns)
     - -10,396
     - -645
   * - WNS at FF (ps)
     - -615
     - -89
   * - Placed cells
     - 102,536
     - 111,488
   * - Flops
     - 14,852
     - 20,938

What changed: the enqueue unit takes three more stages (target slot and late
flag, tail lookup through two 16-way selects, descriptor write from flops),
the scheduler counts time in 16-bit halves and gives each consumer its own copy
of the time base, the staging-out decision is pipelined, and each bank has a
write register for each writer, so the writers' grants come from registers and
only the link's bank compare reaches the macro pins. The release latency stayed
at four cycles and every bench run passes.

The remaining misses, worst slack by pair of units at SS:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Endpoints
   * - ``u_sched``
     - ``u_desc_store``, ``u_sched``, ``u_calendar``, ``u_enqueue``
     - -721 to -665
     - 652
   * - ``stg_rq_ready``
     - ``u_sched``
     - -615
     - 23
   * - bank macros
     - bank macros
     - -444 to -388
     - 180
   * - ``u_enqueue``
     - ``u_enqueue``
     - -411
     - 362
   * - bank macros, ``u_stage_out``
     - ``u_stage_out``
     - -407, -396
     - 59
   * - ``u_free_cells``
     - ``u_stage_in``, ``u_ingress``, ``u_free_cells``
     - -277 to -215
     - 472
   * - ``u_arbiter``, ``u_stage_in``
     - ``u_egress``, bank write registers
     - -219 to -210
     - 1,111

The scheduler's lookahead still chains a 32-bit subtract into the step limit
and the calendar read slot; ``stg_rq_ready`` feeds the request logic
unregistered; the macro loop keeps the read select, the bank compare and the
address, chip-enable and write-enable muxes after the link macro. These are
the next round's work. The cell count rose by 9,000, mostly the 4,100 flops of
the bank write registers; the ingress's own 512-bit write register is now
redundant with them and is the first place to take cells back.

Not run: the clock tree, routing and hold. Global route of this placement was
still in its congestion iterations when this record was written.
