============================
Tigress-PB integration notes
============================

The chip places eight ``tigress_pb`` blocks, one per 400G port. Each is a
hardened macro of about 272 um square. Its streams and staging channels run on
the line clock of the port's SerDes rate, so the impairment engine, the egress
path and the memory controller's staging port of each block share that clock
and no stream crosses a clock domain. The block takes its power from the bumps
above it on its M9.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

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
     - For each access, and during ``apb_presetn`` so that the reset takes
       effect
   * - ``scan_clk``
     - 100 MHz
     - Tester, through the chip's test mux
     - In test mode only

Both line clocks must keep running from a change of ``rate_sel`` until
``rate_ack`` equals it. The block opens the new branch only after the old gate
has closed in the old clock's domain, so a stopped old clock leaves the
core without a clock. The core clock is stopped for a few cycles during a
switch, and no pulse of it is narrower than half the 400G period (470.588 ps).

The port budgets are measured from the edge at the block's clock pin. Clock
your partner registers from the same line clock as that pin, or from its phase,
and count your own insertion delay against your share. ``test_mode`` selects
``scan_clk`` for both the core and the APB domain.

Rate switch
===========

The partners of a block change rate together with it in five steps.

#. The chip changes ``rate_sel`` and holds it until ``rate_ack`` equals it,
   with both line clocks running.
#. The block closes its ports. Its readies fall, and each valid it has raised
   stays high until accepted and then stays low. Your valid beats wait,
   also in the middle of a packet.
#. Once the core runs at the new rate, ``rate_ack`` changes.
#. The partners change to the new rate and then set ``rate_peer`` to it.
#. The block reopens its ports once the synchronized ``rate_peer`` equals
   ``rate_ack``.

No transfer takes place from step 2 to step 5. ``rate_peer`` must also show the
rate that ``rate_sel`` names whenever ``core_rst_n`` is released. Release times
count core cycles of ``s_axis_time``, so a delay in cycles lasts longer at
100G, and the impairment engine must stamp all release times from
``s_axis_time``.

Resets
======

The impairment engine's output to the block, the egress partner and the
memory controller's staging port of the block share ``core_rst_n`` with it, or
take a reset that is asserted whenever it is. At a core reset they see the
following.

* All readies and valids of the block fall at once, in any cycle, also inside a
  packet or a burst, whether or not the core clock runs.
* A packet that is being received or sent is cut without its last beat.
* The block forgets the packets it holds and the bursts it has written. Its
  time base restarts from 0, and its epoch requests follow the new time base.
* The ports open again once the reference-count sweep and the configuration
  reload have ended.

So the ingress partner must start again at a packet boundary with release times
from the new ``s_axis_time``, the egress partner must drop a packet that lacks
its last beat, and the memory controller must drop all bursts that it stored
for the block.

``apb_presetn`` resets the APB domain alone and can be shared with the chip's
APB bridge. It does not disturb traffic, and the configuration survives it.
Both resets are asserted asynchronously and released synchronously inside the
block, and must be free of glitches.

Staging controller
==================

The block requests each far epoch 128 ticks before it begins. In that time the
memory controller must return every burst of the epoch that it holds, and a
packet that comes back after its release time is sent late. The time available
depends on the rate and on ``TICK_SHIFT``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rate
     - ``TICK_SHIFT``
     - Cycles
     - Time
   * - 400G
     - 0
     - 128
     - 120 ns
   * - 400G
     - 2
     - 512
     - 482 ns
   * - 100G
     - 3
     - 1,024
     - 1,589 ns

Size the controller's memory so that it never holds a write beat for room.
Each 64-byte beat holds room from its acceptance until the block takes it back
on the read channel, and the block writes at most one beat per core cycle, so
the room needed is one beat for each core cycle of the longest delay that you
program.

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
burst it then holds back belongs to the earliest far epoch, which the block
does not request while that burst is open, so no return makes room. Accept
write beats and requests without waiting for the read channel as well,
because a rate switch closes that channel first and then waits for the
block's raised write beat and request.

The staging port of the controller shares ``core_rst_n`` with the block (see
Resets). A burst kept across a core reset comes back when the block, counting
from its new time base, next requests that epoch number, and the block sends
it as new traffic.

Routing over the block
======================

Signals of the block use M1 to M7, and M8 and M9 carry its power grid. A third
of the M7 tracks, in stripes of 32 tracks every 96 (a period of 6.144 um), is
kept free across the whole block for the SerDes lane buses. The LEF shows the
stripes as free, and you may route over the block only in them. Place the
block with its origin on the chip's M7 track grid so that the stripes line up,
and take their positions from the LEF.

Pins are on M4 and M6 on the west and east edges and on M5 on the north and
south edges, so no pin reaches into the stripes.

Power
=====

The block has one VDD and one VSS pad every 50 um, each 16 um square on M9,
and the chip places a bump over each pad. The block draws an estimated 144 mW
(94 mW in its macros and an estimated 50 mW in logic), about 206 mA at 0.7 V.

The static drop of 3% per rail (21 mV at 0.7 V) is measured from the pads to
the cells and macros, and the block signs off against all of it. Because drops
of the levels add, you must feed the pads straight from the bumps above them,
with no chip-level grid in between. Any drop that the chip adds ahead of the
pads comes out of the same 3%, and the block must then be checked again against
the smaller share.

Port budgets
============

Each budget is the external share of the period at the port. Minimum delays are
0, so the block needs no hold margin from outside. Inputs are budgeted for a
``BUFx4_ASAP7_75t_R`` driver (``BUFx8_ASAP7_75t_R`` on clocks) and outputs for
a 10 fF load, so drive the pins at least that strongly and load them no more.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 21 21

   * - Ports
     - Edge
     - Share
     - At 400G
     - At 100G
   * - Ingress stream (``s_axis_*``)
     - West
     - 45%
     - 424 ps
     - 698 ps
   * - Egress stream (``m_axis_*``)
     - East
     - 40%
     - 376 ps
     - 621 ps
   * - Staging channels (``stg_*``)
     - North
     - 50%
     - 471 ps
     - 776 ps
   * - ``rate_ack``
     - South
     - 40%
     - 376 ps
     - 621 ps
   * - APB (``apb_*``)
     - South
     - 40% of 10 ns
     - 4 ns
     - 4 ns
   * - Scan, and every port in shift mode
     - South
     - 40% of 10 ns
     - 4 ns
     - 4 ns

``core_rst_n``, ``apb_presetn``, ``rate_sel`` and ``rate_peer`` are
asynchronous and have no budget. The block synchronizes each of them.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``, shifted by
``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` at 1. In functional
modes hold ``test_mode`` and ``scan_en`` at 0.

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
     - ``runs/``
     - The record of the simulation of 20 rate switches under traffic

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
earliest arrival, which hold at the top needs, is not in the model: time hold
across the boundary flat, with the netlist and the SPEF.

The SDC for integration is the mode's own file line for line, except that it
does not source the sign-off installation's mean-arrival procedures. Each
port budget instead names the register that those procedures chose as nearest
the mean clock arrival at SS, TT and FF.

The SRAM macros have typical-only timing models, so the macro arcs in the
Liberty views and all timing figures that pass through a macro are
estimates.
