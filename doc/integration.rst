============================
Tigress-PB integration notes
============================

The chip places eight ``tigress_pb`` blocks, one per 400G port. Each is a flat
hardened macro, 301.056 um wide (49 periods of the lane stripes) and about
294 um tall. The LEF gives the exact outline. Its streams and staging channels
run on the line clock of the port's SerDes rate, so the impairment engine, the
egress partner and the memory controller's staging port of each block share
that clock, and no stream crosses a clock domain. The block's signals use M1 to
M7, and M8 and M9 carry only its supply grid.

Pins
====

Every port belongs to one edge by its name, and the pin placer spreads each
group along its edge. The LEF gives each pin's position. Pins on the west and
east edges are on the horizontal layers M4 and M6, and pins on the north and
south edges on the vertical layer M5. No signal pin is on M7, so none reaches
into the lane stripes.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 10 26

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place on the edge
   * - West
     - Ingress stream (``s_axis_*``)
     - 647
     - M4, M6
     - Anywhere
   * - East
     - Egress stream (``m_axis_*``)
     - 579
     - M4, M6
     - Anywhere
   * - North
     - Staging channels (``stg_*``)
     - 1,212
     - M5
     - Anywhere
   * - South
     - ``clk_line_hi``, ``clk_line_lo``, ``apb_pclk``, ``scan_clk``
     - 4
     - M5
     - The middle 20 um, 140.528 to 160.528 um from the west edge
   * - South
     - APB, ``core_rst_n``, ``rate_sel``, ``rate_ack``, ``rate_peer``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 124
     - M5
     - Anywhere

The clock switch stands just inside the four clock pins, so route the line
clocks to the middle of the south edge.

Routing over the block
======================

A third of the M7 tracks is kept free across the whole block for the chip's
SerDes lane buses. The stripes repeat every 96 M7 tracks (6.144 um at the
64 nm pitch) and each covers 32 tracks. Counting the block's M7 tracks from 0
at x = 0.016 um, tracks 32 to 63 of every period are reserved, so stripe k
spans x = 2.048 + 6.144k to 4.064 + 6.144k um over the full height. The 49
stripes hold 1,568 of the 4,704 M7 tracks, and their blockages cover 32.8% of
the die width, because each stops at the spacing rule short of the free
tracks beside it.

The LEF shows the stripes free and every other area of M1 to M7 as
obstruction, so you may route across the block only in the stripes. Place the
block with its origin on a multiple of the 0.064 um M7 pitch, so that its
tracks are the chip's, and take the stripe positions from the LEF. No supply
via of the block enters a stripe.

Supply
======

The block's VDD and VSS pins are its M9 straps, which run north and south over
the height of the core. Each strap is 2 um wide and centered in a free span
between two lane stripes. The nets alternate from span to span, so each net has
a strap every 12.288 um, with VDD at x = 6.128 + 12.288n um and VSS 6.144 um
east of each VDD strap. The M8 straps below them are 2 um wide as well and run
east and west at the same pitch. The block has no pads. The bumps and their
pads belong to the chip.

The drop analysis assumed the bump plan below, and the chip must feed the
block the same way, or the block's drop must be judged again.

* The bumps stand on a 50 um grid centered on the die, six by six.
* Each 50 um cell has one VDD and one VSS bump over a 16 um square pad on M9.
  The VDD pad is centered 15.784 um east of the cell's south-west corner and
  the VSS pad 34.216 um east of it, 18.432 um (three lane periods) apart.
* In the even columns, counted from 0 at the west edge, the VDD pad is
  centered 15.784 um north of the cell's south edge and the VSS pad
  34.216 um north of it. In the odd columns the two are swapped, so each
  rail has a pad near the south macro row every 100 um.
* Each pad feeds the M9 strap of its own net that runs under it, at points
  every 2 um along that strap, 8 points a pad and 288 points a net.

Because the VSS straps lie one lane period from the VDD straps, this offset
lets each VSS pad cover its straps exactly as the VDD pad of its cell covers
theirs, and both rails get the same feed.

The analysis takes each macro's power as fixed and the cells' power from the
testbench's sustained workload on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Macro
     - Count
     - Power each
     - Power
   * - ``fakeram7_256x256`` (cell data)
     - 8
     - 8 mW
     - 64 mW
   * - ``fakeram7_256x32``, ``fakeram_256x64``, ``fakeregfile_128x64``,
       ``fakeregfile_64x64``
     - 10
     - 3 mW
     - 30 mW

The static drop may be 3% of the supply on each rail. The analysis measures it
from the feed points with ideal supplies there, so any drop that the chip adds
between its bumps and the block's straps adds to the block's own. You must
therefore feed the straps straight from the bumps above them. If the chip takes
a share of the 3%, the block's limit must be cut by that share and its drop
judged again.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Pin
     - Frequency
     - Source
     - Must run
   * - ``clk_line_hi``
     - 1.0625 GHz
     - 53.125G SerDes PLL, divided by 50
     - At 400G, through every rate switch, and when ``core_rst_n`` is
       released with ``rate_sel`` at 1
   * - ``clk_line_lo``
     - 644.53125 MHz
     - 25.78125G SerDes PLL, divided by 40
     - At 100G, through every rate switch, and when ``core_rst_n`` is
       released with ``rate_sel`` at 0
   * - ``apb_pclk``
     - 100 MHz
     - Chip APB clock
     - For each access, during ``apb_presetn``, and after every release of
       ``core_rst_n`` until the ports open
   * - ``scan_clk``
     - 100 MHz
     - Tester, through the chip's test mux
     - In test mode

A glitch-free switch of three gated branches and an OR gives the core its
clock. ``rate_sel`` chooses the line clock, and ``test_mode`` chooses
``scan_clk`` for the core and the APB domain. The block opens the new branch
only after the old gate has closed in the old clock's domain, so a stopped old
clock leaves the core without a clock. No core clock pulse is narrower than
half the 400G period (470.588 ps).

After a core reset the block reloads its configuration from the APB domain
through the APB clock, and the ports stay closed until the reload has ended.
Keep ``apb_pclk`` running whenever ``core_rst_n`` is released, or hold
``apb_presetn`` low, in which case the core keeps its reset configuration and
opens without the reload.

Rate switch
===========

The block and its partners change rate together in five steps.

#. The chip changes ``rate_sel`` and holds it until ``rate_ack`` equals it,
   with both line clocks running.
#. The block closes its ports. Its readies fall, and each valid it has raised
   stays high until accepted and then stays low. Your valid beats wait, also in
   the middle of a packet or burst.
#. Once the core runs at the new rate, ``rate_ack`` changes, with the ports
   still closed.
#. The partners change to the new rate and then set ``rate_peer`` to it.
#. The block reopens its ports once the synchronized ``rate_peer`` equals
   ``rate_ack``.

No transfer takes place from step 2 to step 5. ``rate_peer`` must show the rate
that ``rate_sel`` names whenever ``core_rst_n`` is released. Release times count
core cycles of ``s_axis_time``, which stops while the core clock is stopped, so
the impairment engine must stamp every release time from ``s_axis_time``, and a
delay in cycles lasts longer at 100G.

Resets
======

The impairment engine's output to the block, the egress partner and the memory
controller's staging port of the block share ``core_rst_n`` with the block, or
take a reset that is asserted whenever it is. ``core_rst_n`` and
``apb_presetn`` are asserted asynchronously and released synchronously inside
the block, and must be free of glitches.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During the reset
     - After it
   * - ``s_axis_tready``
     - Low from the assertion, whether or not the clock runs. A packet being
       received is lost.
     - Low until the reference-count sweep and the configuration reload have
       ended. The next beat that you send is a first beat.
   * - ``s_axis_time``
     - Not valid
     - Counts from 0
   * - ``m_axis_tvalid``
     - Low from the assertion. A copy being sent is cut without its last beat.
     - Nothing held before the reset is sent.
   * - ``stg_wr_valid``, ``stg_rq_valid``, ``stg_rd_ready``
     - Low from the assertion. A burst may be cut and a raised request is
       withdrawn.
     - Nothing held before the reset is written. Requests restart at epoch 2
       of the new time base.
   * - ``rate_ack``
     - Not valid
     - The running rate, before any port opens
   * - APB
     - Reads of ``ID``, ``CTRL``, ``TIMING`` and ``STATUS`` answer, with
       ``STATUS`` bit 3 set. Every other access waits.
     - Counters read 0. ``CTRL`` and ``TIMING`` are reloaded from the APB
       domain. A write that waited through the reset takes effect, a
       ``TIMING`` write included, because the block is idle.

The ingress partner must start again at a packet boundary with release times
from the new ``s_axis_time``, and the egress partner must drop a copy that
lacks its last beat. The memory controller must drop every burst that it holds
for the block (see `Staging controller`_).

``apb_presetn`` resets the APB domain alone and can be shared with the chip's
APB bridge. Traffic goes on, and the core keeps its configuration and
counters. No access is served during the reset, and after it the APB
registers reload from the core before the first access completes.

Port budgets
============

Each budget is the external share of the period at the port. It counts from
the mean clock arrival at the block's registers, which the integration SDC of
each mode names as a reference register, and not from the clock pin. Clock your
partner registers so that they arrive with that mean, which puts the block's
insertion delay into your tree's balance, and keep your own logic and wire
within the share. Minimum delays are 0. Inputs are budgeted for a
``BUFx4_ASAP7_75t_R`` driver (``BUFx8_ASAP7_75t_R`` on the clock pins) and
outputs for a 10 fF load, so drive the pins at least that strongly and load
them no more.

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 14 14 12

   * - Ports, inputs and outputs
     - Clock
     - Share
     - ``func400``
     - ``func100``
     - ``shift``
   * - Ingress stream (``s_axis_*``)
     - Core
     - 45%
     - 424 ps
     - 698 ps
     - 4 ns
   * - Egress stream (``m_axis_*``)
     - Core
     - 40%
     - 376 ps
     - 621 ps
     - 4 ns
   * - Staging channels (``stg_*``)
     - Core
     - 50%
     - 471 ps
     - 776 ps
     - 4 ns
   * - ``rate_ack``
     - Core
     - 40%
     - 376 ps
     - 621 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Core
     - 40%
     - 376 ps
     - 621 ps
     - 4 ns
   * - APB (``apb_*``)
     - ``apb_pclk``
     - 40%
     - 4 ns
     - 4 ns
     - 4 ns

In ``shift`` every synchronous port is budgeted at 40% of the 10 ns
``scan_clk`` period against the mean arrival of ``scan_clk``. In ``func400``
and ``func100`` the scan and test pins are timed on the core clock, because
their chains run on it outside shift. ``core_rst_n``, ``apb_presetn``,
``rate_sel`` and ``rate_peer`` are asynchronous and have no budget, since the
block bounds each to its synchronizer at 0.941 ns.

Staging controller
==================

The memory controller's staging port of each block has four duties beyond the
channel rules of the interface. Each follows from a case of the design review
(rows R32 to R35).

Return each epoch in time. The block requests each far epoch 128 ticks before
the epoch begins. In that time the controller must return every burst of the
epoch that it holds, and a packet that comes back after its release time is
sent late. A burst that was open when the request fell due shortens the time.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - ``TICK_SHIFT``
     - Cycles
     - At 400G
     - At 100G
   * - 0
     - 128
     - 120 ns
     - 199 ns
   * - 1
     - 256
     - 241 ns
     - 397 ns
   * - 2
     - 512
     - 482 ns
     - 794 ns
   * - 3
     - 1,024
     - not usable
     - 1,589 ns

Keep pace with the writes. The block writes at most one beat per core cycle.
The controller may hold ``stg_wr_ready`` low for a while, but the request of
an epoch waits while a burst of that epoch is open, and a far packet that
stands behind slowly accepted bursts can leave late (design review R32).

Have room for every beat. Accept write beats and requests without waiting for
the read channel or for room that a return would free. Each 64-byte beat holds
room from its acceptance until the block takes it back, so you need one beat of
room for each core cycle of the longest delay that you program.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Longest delay
     - Beats at 400G
     - Memory at 400G
     - Beats at 100G
     - Memory at 100G
   * - 1 ms
     - 1,062,500
     - 68 MB
     - 644,532
     - 41.3 MB
   * - 2\ :sup:`30` cycles, the block's limit
     - 1,073,741,824
     - 64 GiB
     - 1,073,741,824
     - 64 GiB

A controller with less room deadlocks the block once its memory is full. The
burst that it then holds back belongs to the earliest far epoch, which the
block does not request while that burst is open, so no return makes room. A
rate switch closes the read channel first and then waits for the block's
raised write beat and request, so a controller that waits for returns also
hangs the switch (design review R33).

Reset with the core. The staging port must be reset with ``core_rst_n`` and
drop every burst that it holds for the block. The block restarts its time base
after the reset, so a kept burst would come back when the block next requests
that epoch number, and the block would send it as new traffic (design review
R35).

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, shifted by
``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` at 1. In test mode
the reset synchronizers are held inactive. In the functional modes hold
``test_mode`` and ``scan_en`` at 0.

Hand-off views
==============

``make views`` builds every view from the final database into
``build/views/``. The LEF and the Liberty files are also kept in ``views/``,
and ``signoff`` compares those with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Contents
   * - GDS
     - ``gds/tigress_pb.gds``
     - The final layout
   * - LEF
     - ``lef/tigress_pb.lef``
     - Abstract with every pin, the VDD and VSS pins on M9 as the database
       has them, and obstructions on each layer that leave the reserved M7
       stripes free
   * - Liberty
     - ``lib/tigress_pb_MODE_CORNER.lib``
     - Timing model of each mode (``func400``, ``func100``, ``shift``) at SS,
       TT and FF
   * - Netlist
     - ``verilog/tigress_pb.v``
     - Final gate-level netlist with the scan chains stitched, without taps
       and decaps
   * - SPEF
     - ``spef/tigress_pb_CORNER.spef``
     - Extracted parasitics at SS, TT and FF
   * - SDC
     - ``sdc/tigress_pb_MODE.sdc``
     - Constraints of each mode for integration
   * - Rate-switch result
     - Run record R24
     - The simulation of 20 rate switches under traffic

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
figures.

Each Liberty file is timed in a session that loads only its own corner's
libraries and SPEF. It is written from the mode's SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would otherwise
count the clock port's driver into every arc. The same copy leaves
``test_mode`` free, and in ``shift`` also ``scan_en``, because OpenSTA passes
no clock edge through an ASAP7 clock gate whose enable is held at 1. The
``shift`` model therefore also covers the capture paths on ``scan_clk``.
Before a model is kept, its clock-to-output arc at the worst output is
compared with the block's own report in the same session, and must agree
within 1% or 2 ps.

Note that the arcs carry none of the SDC's derates, so your top applies its
own, and that each clock-to-output arc is the latest arrival at its port. The
earliest arrival, which hold at the top needs, is not in the model. Time hold
across the boundary flat, with the netlist and the SPEF.

The SDC for integration is the mode's own file line for line, except that it
does not source the sign-off installation's mean-arrival procedures. Each port
budget instead names the register that those procedures chose as nearest the
mean clock arrival at SS, TT and FF, and the clocks are propagated where those
procedures propagated them.

The SRAM macros have typical-only timing models, so the macro arcs in the
Liberty views and all timing figures that pass through a macro are
estimates.

What is not signed off
======================

The block is not signed off. Each open item stands as a row of
``signoff/pending`` with its latest figure, among them the routed timing, the
clock tree's skew and insertion delay, the whole-die supply drop, the routing
and layout rules. The LEF and Liberty views in ``views/`` come from run R25's
final database, whose timing misses stand in that file.
Read that file for the state of the block you receive, and expect the port
timing, the drop and the views to change with the next full pass.
