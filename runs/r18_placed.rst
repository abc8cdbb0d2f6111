R18: placement with setup repair
================================

The RTL of commit 8d16fa5 (the registered next-slot bit of design review R29,
the staging-in gate enable from registers and the burst entries' load enable
of R28) with the flow of commit e7d5647, which ends placement with setup repair
on every failing endpoint. Four threads, ``make place``.

.. code-block:: text

   outline: 103367 cells of 14202 um2, macros 27072 um2, core 85988 um2 at 48%
   outline: die 301.056 x 294.300 um, core 296.736 x 289.980 um, aspect 1.023, utilization 48.0%
   [INFO RSZ-0094] Found 336 endpoints with setup violations.
          0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -58.675 | -110784.3 | -7605.2 | 336 | u_calendar.service_tail\[5\]$_DFFE_PP_/D
       final |  3 | 90 | 0 | 0 | 3 | +0.0% |   0.077 | -107011.7 |     0.0 |   0 | u_calendar.u_sram.u_macro/raddr_in[1]
   [INFO RSZ-0051] Resized 90 instances: 12 up, 0 up match, 0 down, 78 VT
   place: cells 103716
   place: cell_area_um2 16076.9
   place: utilization_pct 50.1
   place: slvt_pct 0.1
   place: setup_wns_slow_ps 0.0
   place: setup_tns_slow_ps 0.0
   place: hold_wns_fast_ps -10.2

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R15 (f7673c6)
     - R18 before repair
     - R18 (8d16fa5, e7d5647)
   * - WNS at SS (ps)
     - -85
     - -59
     - 0.0
   * - TNS at SS (ns)
     - -6.2
     - -7.6
     - 0.0
   * - Failing endpoints
     - 296
     - 336
     - 0

Until R17 the placed figures were read straight after detailed placement,
with no timing repair but the placer's own sizing. The repair step closed the
last 59 ps with 78 swaps to a faster threshold flavor and 12 upsized cells, and
no new buffer. Placed WNS at SS in ``func400`` meets the -47 ps target. Without
the repair step it would miss the target by 12 ps. The worst paths
before the repair were the scheduler's lookahead into the calendar (the
tail of the slot in service and the macro's read address), as in R17.

The hold figure is that of the ideal clock at FF, before any hold repair.

Clock tree
----------

The tree step of the same run, with the tree of trial E (runs/r17) and setup
repair on every endpoint. Six threads, 26 minutes.

.. code-block:: text

   [INFO RSZ-0094] Found 748 endpoints with setup violations.
          0* | ... | -402.358 | ... | 748 | u_stage_out.u_gate_out.u_cell_clone65/ENA
       final | ... |  -91.944 | ... |  43 | u_stage_out.u_gate_out.u_cell_clone65/ENA
   [INFO RSZ-0046] Found 7984 endpoints with hold violations.
       final | 52 | 6116 | 0 | +1.4% | -55.037 | -1187.016 | u_clock_switch.u_running_sync_hi.stage[0]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 6116 hold buffers.
   cts: cells 114888
   cts: hold_delay_cells 6064
   cts: slvt_pct 4.3
   cts: setup_wns_slow_ps -92.7
   cts: setup_tns_slow_ps -2755.1
   cts: hold_wns_fast_ps -55.0
   cts: hold_tns_fast_ps -1171.4

After the tree, 49 endpoints fail setup at SS, 41 of them the clock gate
clones of the staging-out output register, whose enable follows
stg_wr_ready (-92.7 ps), and seven the egress output gate behind
m_axis_tready (-5.0 ps). The port's ready crosses the block to 72 clones
through two wire buffers of 68 and 85 ps, and the clones are clocked 70 ps
ahead of the registers' mean:

.. code-block:: text

   852.5  input external delay (470.6 ps after the mean arrival)
   919.1  stg_wr_ready (in), 22.7 fF
   1280.6 u_stage_out.u_gate_out.u_cell_clone65/ENA
   1251.7 u_stage_out.u_gate_out.u_cell_clone65/CLK
   -92.7  slack, after 28.2 ps of uncertainty and 35.6 ps of gate setup

Commit e82a413 takes the ready off every gate enable there (design review
R28), and R19 carries it.

Hold repair left one endpoint class at -55 ps at FF: the running-status
synchronizers of the clock switch, whose first stage is clocked by the core
clock about 360 ps after the line clock that launches the branch enable. The
path is a synchronizer crossing in function, but both ends hang on one clock
in the timing views.

The skew and insertion script on this tree (placement parasitics):

.. code-block:: text

   mode     clock        corner registers  macros  ins_max  ins_min ins_mean    skew    lead  verdict
   func400  clk_line_hi  slow       21214      20    451.8    332.9    381.9    98.5    37.5  FAIL
   func400  clk_line_hi  fast       21214      20    317.6    219.0    253.3    81.9    25.5  FAIL

The latest registers are the staging-out output register's (452 ps), behind
the clones that setup repair had worked on. The switch's port-clocked
registers sat where their logic pulled them, and the port nets had 186 to
198 ps of slew at FF, which commit 651e665 mends by gathering them by the port
buffers.
