R25: the frozen RTL from an empty build folder through detailed route
======================================================================

``make signoff`` from a clean clone of commit 3f15eac on an empty build folder:
the RTL frozen at 72bbf7d, the reset synchronizers kept in synthesis, the
hook's core tree T4 of R23, and repair on the global route's parasitics. Eight
threads (the flow's pinned count), run alone on the machine's 15 cores, since
the detailed router takes most of its 47 GB.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Figures
   * - Synthesis
     - 3 min
     - 101,699 cells (14,134 um2), 21,301 flip-flops, 47 clock gates, 18
       macros; 33.2% LVT, 66.8% RVT
   * - Floorplan, pins, placement
     - 14 min
     - 103,922 placed cells (16,172 um2), 50.4% of the core; setup at SS
       -0.2 ps after the placement's repair; hold at FF -10.2 ps before the
       tree
   * - Clock tree and its repair
     - 22 min
     - 1,846 unit gate clones, 1,980 buffers on 66 gate enable nets, 852 tree
       buffers for 11,885 sinks (about 23 a leaf), 5,972 hold cells; 114,847
       cells (17,900 um2, 52.4%), 2.9% SLVT; on the placement estimate setup
       at SS -19.1 ps (TNS -0.35 ns), hold at FF met; the registers' mean
       arrival 356.2 ps at SS
   * - Global route and its repair
     - 56 min
     - no overflow, 1,956,555 um of wire; 703 buffers on 402 slew nets; setup
       repair on 2,052 endpoints left -0.25 ps at SS on one endpoint
       (u_stage_in.link_cell_q[2][7]); hold at FF met by 8.8 ps, 1.2 ps short
       of the 10 ps margin; 116,924 cells
   * - Detailed route
     - running
     - pin access 5,345 pins, 614 patterns; first pass 63,177 violations in
       29 min (peak 44.2 GB), second pass 13,480 in 31 min

The macros' clock buffers came within 10 ps of the 316.2 ps lead target on
11 of the 18 macro pins after the hook's correction pass; the banks' data
macros of bank 3 stayed at 356.5 ps (the nearest tree net with an earlier
arrival was out of reach). The APB registers under ``scan_clk`` got two
balance buffers: 342.5 ps against the core's 356.0 ps.

Detailed route, first pass
--------------------------

Violations by kind and layer after the first pass (the router's table):

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 and up
     - Cuts
   * - eolKeepOut
     - 18,159
     - 2,876
     - 2,315
     - 620
     - -
   * - Short
     - 5,449
     - 1,882
     - 1,183
     - 881
     - 432
   * - Recheck
     - 7,332
     - 5,034
     - 1,540
     - 2,378
     - -
   * - EOL
     - 3,701
     - 900
     - 451
     - 134
     - -
   * - Metal spacing
     - 1,457
     - 3,084
     - 783
     - 681
     - -
   * - Cut spacing table
     - -
     - -
     - -
     - -
     - 1,382

The site of padding on each side of every cell (added after R20) did not
lower the first pass's count (R20: 61,926, 17,478 of them M2 end-of-line
keep-outs; here 18,159), so the cause of the M2 crowding is not cells abutting
each other. The first two passes took 29 and 31 minutes on eight threads,
against about 45 each on twelve in R20. What remains open: the M2 share of the
global route and the cells' pin shapes (ASAP7's pins sit on M1 and are reached
by V1 and M2 only) are the next suspects; the global route's M2 adjustment is
0.25.

Status
------

The detailed route was running when this record was written; the stages after
it (the routed-database change, finish, the views and the whole ``signoff``
run) follow in the same ``make signoff``. R20's whole ``signoff`` run took
3 h 54 min on 15 cores, so its verdict for this layout comes after the
detailed route by about five hours.
