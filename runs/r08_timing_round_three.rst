R08: placement after the third timing round
===========================================

The RTL of commit 3fe36b0 through synthesis and placement (``make place``, five
threads) with the flow of commit c3e6b5d. R07, a placement of the RTL of R05
(commit 4bfa3e1) with the SLVT libraries loaded but barred, gave -581 ps where
R05 gave -490 ps, so the same RTL varies by about 90 ps from one placement to
the next.

.. code-block:: text

   synth: cells 100009
   synth: flops 21215
   synth: clock_gates 50
   place: cells 104763
   place: cell_area_um2 15976.1
   place: utilization_pct 50.5
   place: setup_wns_slow_ps -284.0
   place: setup_tns_slow_ps -119833.7
   place: hold_wns_fast_ps -10.5

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R05 (e728493)
     - R07 (4bfa3e1)
     - R08 (3fe36b0)
   * - WNS at SS (ps)
     - -490
     - -581
     - -284
   * - TNS at SS (ns)
     - -393
     - -384
     - -120
   * - Placed cells
     - 107,579
     - 107,097
     - 104,763

What changed: the descriptor store matches the walk's tail on each macro's
output, so macro read data reaches the macro address through two selects. The
scheduler's close picks precomputed values, the calendar looks up the next and
the jump slot separately, and the stage-out registers its late inputs and
drives the staging write port from a register. The ingress entries are behind
clock gates, and each unit takes its own registered copy of the core reset.

The worst pairs of units are now the scheduler against itself (-284 ps, 133
endpoints), the scheduler into the calendar (-247) and the descriptor store
(-240), the descriptor store into the calendar (-174, 258 endpoints), the APB
registers into the stage-out (-151), and the core reset synchronizer's output
into the staging handshake ports (-130 to -108). The target of -47 ps is still
missed by 237 ps. Hold at FF with ideal clocks is -10.5 ps, which the repair
after the clock tree takes up.

Clock tree
----------

The clock tree of commit c3e6b5d, with the unit gates cloned, gave:

.. code-block:: text

   cts: cells 116882
   cts: hold_delay_cells 6026
   cts: setup_wns_slow_ps -1240.7
   cts: setup_wns_fast_ps -580.6
   cts: hold_wns_fast_ps -89.7
   cts: hold_tns_fast_ps -2228.1

Hold at FF fell from -212 ns of total slack (R07) to -2.2 ns, but setup fell
to -1,241 ps. The worst paths are APB to core crossings, bounded at 941 ps,
through five ``HB4xp67`` cells of about 100 ps each. The flow's constraints
let scan_clk clock both the APB registers and the core, so hold repair padded
the captures between the two trees, which lie about 450 ps apart. No mode
signs those captures off, and the chains never cross between the domains, so
the flow's constraints now name scan_clk apart behind each gate and drop the
paths between the two. The run was stopped before global route.
