R28: gate enables, input buffers and port registers, judged after the tree
=========================================================================

R27's tree put the port registers near the registers' mean arrival but cost
setup at the unit gate clones' enables. This trial read those paths on R26's
placement with R27's tree settings and tried four cures, each built through the
tree stage (``make cts``, on six threads beside the release run, which had
eight) and timed on the placement estimate at SS. No trial was routed in
detail.

What was run
------------

The placement is R26's: the release run's clean clone at 41f114e rebuilt
synthesis, floorplan and placement from an empty build folder, and its
placement gave the same figures as R26's (103,843 cells, setup -0.5 ps at
SS). Trial A started from that placement. Trials B to D re-ran the placement's
repair step with the input buffers seated at their pins; global placement
itself repeats exactly.

Every trial had R27's tree settings (``CLOCK_TREE_WEIGHTED = 1``,
``CLOCK_TREE_LEAF_SPAN = 20``, ``CLOCK_TREE_REGISTER_CELL =
BUFx4_ASAP7_75t_SL``), the low branch's three pad cells of design review R51,
and a first-level span of 60 um for the gate enables' buffer trees with SLVT
buffers (``CLOCK_GATE_ENABLE_SPAN = 60``, ``CLOCK_GATE_ENABLE_CELL =
BUFx6f_ASAP7_75t_SL``).

Causes read on trial A
----------------------

The worst path after the tree's repair (-46.5 ps) ran from ``m_axis_tready``
into the enable of an egress FIFO gate clone:

.. code-block:: text

   376.5  774.0 v input external delay
    82.5  856.6 v m_axis_tready (in)
    40.5  897.1 v input181/Y (BUFx12f_ASAP7_75t_SL)
   ...    (five gates of the FIFO's load logic)
    43.8 1068.3 ^ clock_gate_enable33475/A (BUFx16f_ASAP7_75t_SL)
   ...    (three levels of the enable's buffer tree)
         1215.5   data arrival time
    0.5  1236.5 ^ u_egress.entries[0].u_gate_fifo.u_cell/CLK
         1169.0   data required time
         -46.5   slack (VIOLATED)

Three causes, read from the cell locations on the tree stage's database:

* The input buffer stood at x = 162.8 um, 138 um from its pin at the east
  edge, so the SDC's driving cell drove that wire (82.5 ps). Global placement
  sees the same wire length wherever a port buffer stands between its pin and
  its loads.
* The enable's buffer tree put its top buffer at the centroid of its 165
  clones, which spread over 126 to 230 um in x and 80 to 289 um in y: from
  the load logic at y = 92 um the path ran north to the top buffer at
  y = 189.5 um and back south to y = 97.5 um.
* The gate's clock pin arrived at 295 ps, 100 ps before the registers'
  mean (395.5 ps). The port budgets count from that mean, so each gate on a
  port path loses its clone's lead over its registers.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change over the one before
     - Port registers over 47.1 ps
     - Setup at SS after the tree's repair
     - Hold cells
   * - A
     - R27's tree, enable span 60 um, SLVT enable buffers
     - 134 (-43.7 to +72.9 ps)
     - -62.1 ps, TNS -4.71 ns
     - 6,122
   * - B
     - input buffers at their pins (928 moved); each enable tree's top
       buffer at the net's driver
     - 74 (-45.0 to +65.6 ps)
     - -40.4 ps, TNS -4.72 ns
     - 6,320
   * - C
     - drivers of port registers more than 25 ps late fed from earlier tree
       nets (129 moved)
     - 108 (-58.1 to +92.0 ps)
     - not reached (stopped)
     - -
   * - D
     - as B, and up to three BUFx4 ahead of the clock pin of each gate whose
       enable still misses setup after the repair (178 buffers, 136 gates)
     - 74 before the delays
     - -30.1 ps, TNS -2.98 ns
     - 6,520

Counts of port registers are the tree stage's own, on the placement estimate
(signoff's clocks check measures the routed, extracted tree). R26's tree gave
-26.4 ps (TNS -0.65 ns) and R27's -61.4 ps (TNS -4.44 ns) at the same point.

In B the input buffer drives the wire: ``m_axis_tready`` costs 6.2 ps at the
port and 23.1 ps in its buffer, and the wire into the load logic 49.3 ps,
where A spent 123.3 ps to the same pin. The enable then crosses 200 um of
egress clones through repair's wire buffers (296 ps from the load logic to the
farthest clone), which the tree's layout leaves as it is.

C made the port registers worse: feeding 129 drivers from nets one or two
levels up loaded those nets, and the registers behind them arrived later, so
its code was not kept.

D's delays took the gate enables off the worst list (14 of the failing
endpoints are still egress FIFO enables, against 135 in A). The worst paths
are now inside the staging-out engine and at its outputs, for example
``u_stage_out.packet_epoch_q[0]`` to ``burst_q[33]`` (-25.8 ps), whose
capture register is clocked 74 ps before its launch register, and
``channel_head_q`` to the output ``stg_wr_desc[3]`` (-15.0 ps). Both show the
tree's spread of register arrivals (about 100 ps at SS on the placement
estimate), which no trial changed.

Global route of D
-----------------

D then went through the global route and its repair (``do-5_1_grt``, six
threads, 44 min, 5.4 GB), with the repair 20% under the slew and capacitance
limits (``GROUTE_SLEW_MARGIN = 20``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R27
     - D
   * - Overflow, wire
     - none, 1,820,252 um
     - none, 1,831,882 um
     - none, 1,828,814 um (M2 32.7%, M3 35.9% of capacity)
   * - Slew buffers of the repair
     - 110 on 74 nets
     - 344 on 222 nets
     - 466 on 279 nets
   * - Setup at SS after the repair
     - +0.002 ps
     - -22.5 ps, 92 endpoints
     - -0.020 ps, 1 endpoint (from 1,783 failing before it)
   * - Hold at FF after the repair
     - met by 3.3 ps
     - met by 10.0 ps
     - -2.1 ps, TNS -7.7 ps (from -93.7 ps at the banks' staging-in
       registers, whose gates the delays had moved)
   * - Port registers over 47.1 ps (placement estimate on this database)
     - 580
     - 108
     - 121, from -47.8 to +62.9 ps
   * - Register arrivals at SS (same estimate)
     - 317.5 to 458.6 ps
     - 351.9 to 469.7 ps (p5 368.3, p95 440.8)
     - 350.2 to 461.0 ps (p5 367.9, p95 436.8)

The repair's figures are its own, on the global route's parasitics. The port
registers and arrivals come from a probe on the global route's database with
the tree stage's own procedures and the placement estimate, as R27's did; on
that estimate setup reads -63.0 ps, so the two estimates differ by about
60 ps on this design, and the detailed route decides between them.

D therefore matches R26's setup at the global route and keeps R27's port
registers, at the cost of a hold miss of 2.1 ps that the repair's margin did
not clear and about 350 more slew buffers.

Kept
----

Each cure that gained stays in the flow as a setting that is off by default,
so that the committed flow still builds R26's layout:
``PLACE_INPUT_BUFFERS_AT_PINS``, ``CLOCK_GATE_ENABLE_AT_DRIVER``,
``CLOCK_GATE_ENABLE_SPAN`` and ``CLOCK_GATE_DELAY_CELL`` (with its step and
count). The next full pass takes them together with R27's tree settings.

Not done
--------

No trial was routed in detail or judged by ``signoff``; their port-register
skew, slew and hold on extracted wires are unknown. The tree's spread of
register arrivals, which now limits setup inside the units, is the pending
item ``skew_insertion``.
