R15: the seventh round, placed
==============================

The RTL of commit f7673c6 (the staging-out read credit of the sixth round, and
the seventh round in the scheduler, descriptor store, egress, bank arbiter,
free cells and rate control) with the flow of that commit. Eight threads,
``make place``.

.. code-block:: text

   synth: cells 102644
   place: cells 102800
   place: utilization_pct 50.1
   place: setup_wns_slow_ps -85.0
   place: setup_tns_slow_ps -6215.3

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R13 (a7b9133)
     - R15 (f7673c6)
   * - WNS at SS (ps)
     - -52
     - -85
   * - TNS at SS (ns)
     - -4.2
     - -6.2
   * - Failing endpoints
     - 209
     - 296

The paths that the seventh round changed passed or came within 40 ps, but one
path got worse: the scheduler's one-hot slot-ahead registers now reach the
descriptor macros' address pins (-85 ps, 40 endpoints) through the 256-way
look-up of the next slot's non-empty bit, which the descriptor store's new
per-macro selects put in front of the address. The rest of the failing pairs
lie within -38 ps. The worst path:

.. code-block:: text

   u_sched.ahead_index[6]/QN (SDFHx1)        68.6
   place27719/Y (BUFx6f), fanout 9           34.4
   place27718/Y (BUFx3), fanout 18           65.9
   OA33, AND4, AND4, AND4, AND5, NOR2       311.5
   buffers, NAND2, OA21, NOR2, BUFx2        326.7
   AO21, OA211, AO21, AOI21, BUFx6f         213.0
   u_desc_store.g_macro[1] addr_in[1]       947.9 arrival, -85.0 slack

The target of -47 ps is missed by 38 ps on this RTL, and by 5 ps on R13's.
Registering the next slot's non-empty bit a cycle ahead, which appends can
change, would take it off the address; that change was not made in this
session.

Clock tree
----------

The tree step of the same commit, started at the end of the session:

.. code-block:: text

   cts: cells 117068
   cts: hold_delay_cells 8147
   cts: slvt_pct 5.1
   cts: setup_wns_slow_ps -130.4
   cts: setup_tns_slow_ps -7646.5
   cts: hold_wns_fast_ps -10.2
   cts: hold_tns_fast_ps -10.2

Setup after the tree is -130 ps at SS, 45 ps worse than at placement, as on
R13's tree. Hold repair found 9,359 failing endpoints, inserted only 134
cells and left one endpoint at -10.2 ps at FF (RSZ-0064), so most of the 8,147
``HB`` cells come from the repairs before it, which were not traced. The skew
and insertion script was not run on this tree.
