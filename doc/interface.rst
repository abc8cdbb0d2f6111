====================
Tigress-PB interface
====================

``tigress_pb`` has two streams and three staging channels on the core clock, an
APB slave on its own clock, and the clock, reset, rate and scan pins. The core
clock is ``clk_line_hi`` at 400G and ``clk_line_lo`` at 100G, and the
core-clock ports are timed against the line clock of the mode.

Ports
=====

The budget is the external share of the period at the port, measured from the
clock edge at the block's clock pin. Minimum delays are 0. In shift mode all
ports are timed against ``scan_clk`` at 40%.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 9 7 47

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``s_axis_tvalid``
     - 1
     - in
     - West
     - core
     - 45%
     - Ingress beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - West
     - core
     - 45%
     - The block accepts the beat
   * - ``s_axis_tdata``
     - 512
     - in
     - West
     - core
     - 45%
     - Cell data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - 64
     - in
     - West
     - core
     - 45%
     - Byte enables, used on the last beat only
   * - ``s_axis_tlast``
     - 1
     - in
     - West
     - core
     - 45%
     - Last beat of a packet
   * - ``s_axis_tuser``
     - 36
     - in
     - West
     - core
     - 45%
     - Tag of the packet, used on the first beat only
   * - ``s_axis_time``
     - 32
     - out
     - West
     - core
     - 45%
     - The time base ``now``
   * - ``m_axis_tvalid``
     - 1
     - out
     - East
     - core
     - 40%
     - Egress beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - East
     - core
     - 40%
     - The partner accepts the beat
   * - ``m_axis_tdata``
     - 512
     - out
     - East
     - core
     - 40%
     - Cell data
   * - ``m_axis_tkeep``
     - 64
     - out
     - East
     - core
     - 40%
     - Byte enables
   * - ``m_axis_tlast``
     - 1
     - out
     - East
     - core
     - 40%
     - Last beat of a copy
   * - ``stg_wr_valid``
     - 1
     - out
     - North
     - core
     - 50%
     - Staging write beat valid
   * - ``stg_wr_ready``
     - 1
     - in
     - North
     - core
     - 50%
     - The controller accepts the beat
   * - ``stg_wr_data``
     - 512
     - out
     - North
     - core
     - 50%
     - Cell data
   * - ``stg_wr_last``
     - 1
     - out
     - North
     - core
     - 50%
     - Last beat of a burst
   * - ``stg_wr_desc``
     - 64
     - out
     - North
     - core
     - 50%
     - Staging descriptor of the packet
   * - ``stg_wr_epoch``
     - 26
     - out
     - North
     - core
     - 50%
     - Epoch of the packet's first copy
   * - ``stg_rq_valid``
     - 1
     - out
     - North
     - core
     - 50%
     - Epoch request valid
   * - ``stg_rq_ready``
     - 1
     - in
     - North
     - core
     - 50%
     - The controller accepts the request
   * - ``stg_rq_epoch``
     - 26
     - out
     - North
     - core
     - 50%
     - Epoch requested
   * - ``stg_rd_valid``
     - 1
     - in
     - North
     - core
     - 50%
     - Staging read beat valid
   * - ``stg_rd_ready``
     - 1
     - out
     - North
     - core
     - 50%
     - The block accepts the beat
   * - ``stg_rd_data``
     - 512
     - in
     - North
     - core
     - 50%
     - Cell data
   * - ``stg_rd_last``
     - 1
     - in
     - North
     - core
     - 50%
     - Last beat of a burst
   * - ``stg_rd_desc``
     - 64
     - in
     - North
     - core
     - 50%
     - Staging descriptor, as written
   * - ``apb_pclk``
     - 1
     - in
     - South
     - clock
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - 1
     - in
     - South
     - async
     -
     - APB domain reset, active low
   * - ``apb_psel``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     - Write when 1
   * - ``apb_paddr``
     - 12
     - in
     - South
     - ``apb_pclk``
     - 40%
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - South
     - ``apb_pclk``
     - 40%
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - South
     - ``apb_pclk``
     - 40%
     - Write strobes, one per byte
   * - ``apb_prdata``
     - 32
     - out
     - South
     - ``apb_pclk``
     - 40%
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - South
     - ``apb_pclk``
     - 40%
     - Access complete
   * - ``apb_pslverr``
     - 1
     - out
     - South
     - ``apb_pclk``
     - 40%
     - Access refused
   * - ``clk_line_hi``
     - 1
     - in
     - South
     - clock
     -
     - 1.0625 GHz line clock
   * - ``clk_line_lo``
     - 1
     - in
     - South
     - clock
     -
     - 644.53125 MHz line clock
   * - ``core_rst_n``
     - 1
     - in
     - South
     - async
     -
     - Core reset, active low
   * - ``rate_sel``
     - 1
     - in
     - South
     - async
     -
     - Rate requested, 1 for 400G and 0 for 100G
   * - ``rate_ack``
     - 1
     - out
     - South
     - core
     - 40%
     - Rate at which the core runs, same coding
   * - ``rate_peer``
     - 1
     - in
     - South
     - async
     -
     - Rate at which the partners run, same coding
   * - ``scan_clk``
     - 1
     - in
     - South
     - clock
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - in
     - South
     - ``scan_clk``
     - 40%
     - Selects ``scan_clk`` for the core and APB domains
   * - ``scan_en``
     - 1
     - in
     - South
     - ``scan_clk``
     - 40%
     - Scan shift enable
   * - ``scan_in``
     - 16
     - in
     - South
     - ``scan_clk``
     - 40%
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - South
     - ``scan_clk``
     - 40%
     - Scan chain outputs, tied low in the RTL and stitched after placement

Asynchronous inputs have no budget. Each is bounded inside the block by a
maximum delay of 0.941 ns to its synchronizer.

Streams and channels
====================

A transfer takes place at a rising core clock edge when valid and ready are both
high. Once the block raises a valid, it holds the valid and the payload steady
until the transfer, except at a core reset, when the valid falls at once. The
partners must do the same for their valids. The block can lower a ready in any
cycle, also inside a packet or burst, and you must not make your valid wait for
the block's ready. While the logic behind a port is in reset, or while the ports
are closed for a rate switch, all readies and valids of the block are low.

Ingress stream
--------------

The first beat of a packet is the first beat accepted after a core reset or
after a beat with ``s_axis_tlast``. Its ``s_axis_tuser`` carries the tag, and
``s_axis_tuser`` of the other beats is ignored.

.. list-table:: Tag in ``s_axis_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Release time R, in core cycles of ``s_axis_time``
   * - 35:32
     - Copy count C (0 drops the packet)

Each beat is one cell. ``s_axis_tkeep`` must be all ones on beats before the
last and set contiguously from bit 0 on the last beat. The block ignores
``s_axis_tkeep`` on the other beats and sends them as 64 bytes. On the last beat
it takes the byte count as the highest set bit plus one, and a last beat with
no bit set has an unspecified count of 1 to 64 bytes.

The block takes beats into a two-entry intake. When it holds the oldest beat
back, ``s_axis_tready`` falls once the beat after it has been accepted as well.
A first beat of a packet of C copies is held while the descriptor headroom
(``DESC_ROOM``) is less than its promise of 2C + 1 descriptors plus any promise
that the staging-in engine made in the cycle before, and while a returned
packet waits for headroom (specification, Capacity and throughput, Descriptor
headroom). A first beat is also held while seven or all eight of the ingress's
packet records are in use. A packet takes a record when its last cell is
written and gives it back when the enqueue unit takes the packet, which waits
until all its link entries are written. A first beat that is dropped for its
copy count or its delay needs no headroom and no record. Any beat is held while
no usable bank has a free cell.
``s_axis_tready`` is also low while ``CTRL`` bit 0 is 0. The drops and the
delay rules are given in the specification (Time and release, Intake rules).

``s_axis_time`` shows the time base ``now`` in every cycle. It counts core
cycles from 0 after a core reset, wraps at 2\ :sup:`32` and stops while the core
clock is stopped during a rate switch. It is not valid during a core reset.

Egress stream
-------------

Each copy of a packet is sent as a whole packet with the data that arrived.
``m_axis_tkeep`` is all ones on all beats but the last, and on the last beat
its low bits are set for the bytes of that beat. ``m_axis_tlast`` marks the last
beat of each copy. While ``m_axis_tready`` is high and copies are due, the
block sends one beat per cycle with no gap inside a copy or between copies.
Copies leave in release-tick order, with the timing given in the specification
(Release latency and resolution).

Staging write channel
---------------------

Each burst carries one far packet, one beat per cell in chain order, with
``stg_wr_last`` on its last beat. ``stg_wr_desc`` and ``stg_wr_epoch`` hold
steady from the burst's first beat until its last beat is accepted, also in
cycles without a beat, and are not specified between bursts. Bursts do not
interleave, and the block can leave cycles without a beat inside a burst. The
bytes after the packet's end on its last beat are not specified. The controller
must keep each beat it accepts until it returns the burst.

.. list-table:: Staging descriptor on ``stg_wr_desc`` and ``stg_rd_desc``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Release time R
   * - 35:32
     - Copy count
   * - 41:36
     - Bytes minus one of the last beat
   * - 49:42
     - Cells minus one
   * - 63:50
     - Zero

``stg_wr_epoch`` is bits 31:6 of the first copy's release tick,
ceil(R / 2\ :sup:`TICK_SHIFT`), taken as a 32-bit number.

The controller must accept every beat without waiting for a request or for the
read channel, so its memory must have room for every beat that can be
outstanding. A beat is outstanding from its acceptance until the block accepts
it back on the read channel. The channel carries at most one beat per core
cycle and no packet waits 2\ :sup:`30` cycles, so room for one beat per core
cycle of the longest delay in use is enough, and 2\ :sup:`30` beats (64 GiB)
cover every delay that the block accepts. With less room the block can
deadlock. The burst that waits for room belongs to the earliest far list, the
block does not request its epoch while it is open (see `Where requests
meet`_), and nothing else returns room. The controller may hold
``stg_wr_ready`` low for other reasons for a bounded time, which delays the
request of the open burst's epoch and so shortens the time left for its return.

Staging request channel
-----------------------

``stg_rq_epoch`` names the epoch requested. The block requests every epoch
once, in increasing order, two epochs ahead of service, including epochs for
which it wrote no burst. When it accepts a request, the controller must return
on the read channel, exactly once, every burst of that epoch whose last beat it
accepted in an earlier cycle. It may accept a request in any cycle.

The controller must accept a request within a bounded time that does not depend
on the read channel. A rate switch closes the read channel and then waits until
the block's raised write beat and request are accepted (Tigress-PB
specification, Rate switch), so a controller that waits for returns to make
room or to take a request hangs the switch.

A ``TICK_SHIFT`` change renumbers the epochs, so the requests then restart at
the new service epoch plus two. The change is accepted only while the block is
idle, with nothing held in external memory, so no burst is affected. After a
core reset the requests start at epoch 2.

The controller's staging port must be reset with the core. At every assertion
of ``core_rst_n`` it drops every burst that it holds for the block and forgets
the requests. The block's time base restarts after the reset, so a burst kept
across it would come back when the block next requests its epoch number, and
the block would send it as new traffic.

Staging read channel
--------------------

The controller returns each burst as it was written: the same beats in the same
order, the same descriptor on all beats and ``stg_rd_last`` on the last beat.
Bursts must not interleave, and cycles without a beat inside a burst are
allowed. The bursts of one epoch, and of different epochs, may come back in any
order, because each packet is placed by its release time. A packet that
comes back after its release time is sent late and counted in ``LATE``.
The block takes beats into two entries and writes each into a free cell.
``stg_rd_ready`` falls once both entries are full. This happens while no usable
bank has a free cell, and while a returned packet has not yet passed to the
enqueue unit, since the next packet's last beat waits for it. A packet passes
once its link entries are written and the descriptor headroom is at least 62,
and at most one packet passes in two cycles. A one-cell packet passes about
every five cycles, so a run of one-cell bursts holds ``stg_rd_ready`` low in
most cycles. It is also low while ``CTRL`` bit 0 is 0.

APB
===

The slave follows APB4 with wait states, byte strobes and error response. A
write changes only the bytes whose ``apb_pstrb`` bit is set. Reads of ``ID``,
``CTRL``, ``TIMING`` and ``STATUS`` are served in the APB domain with one wait
state. Every other access, and every write, reaches the core through a
handshake, and ``apb_pready`` stays low until the core has answered. While the core is in reset or its clock is switched, such
an access waits until the core runs again, with no timeout. An access to an
unmapped address completes with ``apb_pslverr`` and read data 0. A write to a
read-only register changes nothing and completes without error.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 16 10 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5450_0100
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] enable. 0 holds ``s_axis_tready`` and ``stg_rd_ready`` low from
       the next beat. The egress, staging writes and requests go on.
   * - 0x008
     - ``TIMING``
     - RW
     - 0x0000_0002
     - [1:0] ``TICK_SHIFT``, [10:8] ``DUP_GAP`` in ticks (5 to 7 reserved).
       A write while ``STATUS`` bit 0 is 0 completes with ``apb_pslverr`` and
       changes nothing.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] idle (no packet on chip, in the enqueue or scheduler pipelines, or
       outstanding in external memory), [1] ``rate_ack``, [2] rate switch in
       progress, [3] core in reset, [4] reference-count sweep in progress.
       While bit 3 is 1 the other bits are not valid.
   * - 0x010
     - ``NOW``
     - RO
     - 0
     - Time base, taken in some cycle of the access
   * - 0x014
     - ``FREE_CELLS``
     - RO
     - 1,024
     - [10:0] free cells
   * - 0x018
     - ``FREE_DESC``
     - RO
     - 1,019
     - [10:0] free descriptors (placeholders count as used; each of the five
       far lists keeps one placeholder, so an idle block reads 1,019)
   * - 0x01C
     - ``DESC_ROOM``
     - RO
     - 1,019
     - [10:0] descriptor headroom, the free descriptors less those promised
       and not yet taken. A packet of C copies is promised 2C + 1 from its
       admission, or from its hand-off by the staging-in engine. A near
       packet's promise shrinks as its copies take descriptors and ends when
       it has issued. A far packet on its far list has taken its two words and
       any link word in front of it. Its promise ends when the staging-out
       engine takes it into a burst entry, and reaches ``DESC_ROOM`` three
       cycles later. With one far packet of one copy on its list, an otherwise
       idle block reads 1,017 in ``FREE_DESC`` and 1,016 here. Frees reach
       ``DESC_ROOM`` a cycle after ``FREE_DESC``, and the two are equal in an
       idle block once the last frees have reached both.
   * - 0x020
     - ``PKTS_IN``
     - RO, clear
     - 0
     - Packets stored, dropped packets not counted
   * - 0x024
     - ``PKTS_OUT``
     - RO, clear
     - 0
     - Copies whose last beat was sent
   * - 0x028
     - ``DROP_COPY0``
     - RO, clear
     - 0
     - Packets dropped for a copy count of 0
   * - 0x02C
     - ``DROP_DELAY``
     - RO, clear
     - 0
     - Packets dropped for a delay of 2\ :sup:`30` cycles or more
   * - 0x030
     - ``DROP_OVERSIZE``
     - RO, clear
     - 0
     - Packets dropped for more than 256 cells
   * - 0x034
     - ``LATE``
     - RO, clear
     - 0
     - Copies appended late
   * - 0x038
     - ``FAR_OUT``
     - RO, clear
     - 0
     - Bursts written whose last beat was accepted
   * - 0x03C
     - ``FAR_IN``
     - RO, clear
     - 0
     - Bursts returned whose last beat was accepted
   * - 0x040
     - ``CELLS_IN``
     - RO, clear
     - 0
     - Cells written from the ingress stream
   * - 0x044
     - ``CELLS_OUT``
     - RO, clear
     - 0
     - Beats sent on the egress stream

The counters are 32 bits wide and wrap. A write of any value clears a counter.
The counters, ``CTRL`` and ``TIMING`` live in the core, so a core reset clears
the counters and an APB reset leaves all of them as they are. ``CTRL`` and
``TIMING`` always read back the value in effect in the core.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two copies in one slot
     - Both are sent in the order of their appends, back to back. Copies of one
       packet are appended in copy order. Between an ingress packet and a
       returned packet that complete in the same cycle, the order is free.
   * - An append to a slot and the walk of that slot
     - The copy is never lost. It is sent in the same service of the slot,
       after the copies appended before it, and counted late if the packet's
       release time has passed.
   * - A free and an allocation of one cell
     - They cannot meet in one cycle. A cell can be allocated only after its
       free has been recorded, and never while it is in use.
   * - Frees from the egress and the staging-out engine in one cycle
     - They always name different cells, because a chain is either near or
       far. Both take effect in that cycle.
   * - Ingress and staging-in writes in one cycle
     - They go to different banks. When no bank is left for the staging-in
       write, ``stg_rd_ready`` falls until one is.
   * - An ingress packet and a returned packet for the last descriptors
     - Both can take headroom in one cycle, because the staging-in engine hands
       a packet over only with a headroom of 62, enough for both. While a
       returned packet waits for headroom, no ingress packet is admitted, so
       the returned packet goes first.
   * - Egress and staging-out reads of one bank
     - The egress reads first, and the staging-write beat follows in a later
       cycle.
   * - A far burst and the request for its epoch
     - The request is raised only when no burst of that epoch is open, and no
       burst of the epoch is opened after it. Far packets of the epoch still
       on chip go to the calendar instead.
   * - A returned packet and the service of its slot
     - The packet is appended like an ingress packet, and counted late if its
       release time has passed.
   * - An APB write during a rate switch
     - It waits until the core runs on the new clock and then takes effect.
   * - An APB write during a core reset
     - It waits until the core has left reset and reloaded its configuration,
       and then takes effect.
   * - An APB access during an APB reset
     - No access is served. An access in flight when the reset is asserted is
       abandoned, and a write that had reached the core may or may not take
       effect. The registers show the core's values after the reset.
   * - A ``TIMING`` write while ``STATUS`` bit 0 is 0
     - Completes with ``apb_pslverr`` and changes nothing.
   * - A counter clear and a counted event in one cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - ``CTRL`` bit 0 cleared inside a packet
     - ``s_axis_tready`` falls between beats, and the rest of the packet is
       accepted once the bit is set again.
   * - A core reset during a rate switch
     - All readies and valids fall at once. After the reset the clock switch
       opens the branch that ``rate_sel`` names.
   * - The ports reopening after a reset or a rate switch
     - Each ready and valid follows its own conditions once the ports reopen,
       so ``s_axis_tready`` and ``stg_rd_ready`` need not rise in the same
       cycle.
   * - A change of ``rate_sel`` during a rate switch
     - Not allowed. ``rate_sel`` must stay stable until ``rate_ack`` equals
       it.
