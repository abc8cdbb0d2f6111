R05: placement after the second timing round
============================================

The RTL at commit e728493 through synthesis and placement with six threads
(``make place``), with the flow of that commit.

.. code-block:: text

   synth: cells 100675
   synth: flops 21060
   synth: slvt_pct 0.0
   place: placed_cells 107579
   place: cell_area_um2 16123.5
   place: utilization_pct 50.8
   place: setup_wns_slow_ps -490.3
   place: setup_tns_slow_ps -392704.9
   place: setup_wns_fast_ps 0.0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R04 (8482270)
     - R05 (e728493)
   * - WNS at SS (ps)
     - -721
     - -490
   * - TNS at SS (ns)
     - -645
     - -393
   * - WNS at FF (ps)
     - -89
     - 0
   * - Placed cells
     - 111,488
     - 107,579

What changed: the link word's bank is decoded in each bank before the read
select, the scheduler's calendar lookups read at registered slots with an
8-bit lookahead distance, ``stg_rq_ready`` feeds only the request valid, and
the enqueue unit's arithmetic uses a parallel-prefix adder. The target of -47 ps
is still missed by 443 ps. The worst paths by unit were not read again for this
run, so the next round starts from its reports
(``build/flow/reports/asap7/tigress_pb/base/place_paths_slow.txt``). Not run:
global route, the clock tree and hold.
