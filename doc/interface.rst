====================
Tigress-PB interface
====================

``tigress_pb`` has two streams and three staging channels on the core clock, an
APB slave on its own clock, and the clock, reset, rate and scan pins. The core
clock is ``clk_line_hi`` at 400G and ``clk_line_lo`` at 100G, and the
core-clock ports are timed against the line clock of the mode.

Ports
=====

The budget is the external share of the period at the port, counted from the
mean clock arrival at the block's registers. Minimum delays are 0. In
``func400`` and ``func100`` the scan and test pins are timed against the core
clock at 40%, and in ``shift`` every synchronous port is timed against
``scan_clk`` at 40%. Asynchronous inputs have no budget. Each is bounded inside
the block by a maximum delay of 0.941 ns to its synchronizer. The column "In
reset" gives each output while the logic behind it is in reset, for the core
ports from the assertion of ``core_rst_n`` and for the APB outputs from the
first ``apb_pclk`` edge of the APB reset.

.. list-table::
   :header-rows: 1
   :widths: 17 6 5 7 10 7 9 39

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - In reset
     - Meaning
   * - ``s_axis_tvalid``
     - 1
     - in
     - West
     - core
     - 45%
     -
     - Ingress beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - West
     - core
     - 45%
     - 0
     - The block accepts the beat
   * - ``s_axis_tdata``
     - 512
     - in
     - West
     - core
     - 45%
     -
     - Cell data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - 64
     - in
     - West
     - core
     - 45%
     -
     - Byte enables, read on the last beat only
   * - ``s_axis_tlast``
     - 1
     - in
     - West
     - core
     - 45%
     -
     - Last beat of a packet
   * - ``s_axis_tuser``
     - 36
     - in
     - West
     - core
     - 45%
     -
     - Tag of the packet, read on the first beat only
   * - ``s_axis_time``
     - 32
     - out
     - West
     - core
     - 45%
     - not valid
     - The time base ``now``
   * - ``m_axis_tvalid``
     - 1
     - out
     - East
     - core
     - 40%
     - 0
     - Egress beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - East
     - core
     - 40%
     -
     - The partner accepts the beat
   * - ``m_axis_tdata``
     - 512
     - out
     - East
     - core
     - 40%
     - not valid
     - Cell data
   * - ``m_axis_tkeep``
     - 64
     - out
     - East
     - core
     - 40%
     - not valid
     - Byte enables
   * - ``m_axis_tlast``
     - 1
     - out
     - East
     - core
     - 40%
     - not valid
     - Last beat of a copy
   * - ``stg_wr_valid``
     - 1
     - out
     - North
     - core
     - 50%
     - 0
     - Staging write beat valid
   * - ``stg_wr_ready``
     - 1
     - in
     - North
     - core
     - 50%
     -
     - The controller accepts the beat
   * - ``stg_wr_data``
     - 512
     - out
     - North
     - core
     - 50%
     - not valid
     - Cell data
   * - ``stg_wr_last``
     - 1
     - out
     - North
     - core
     - 50%
     - not valid
     - Last beat of a burst
   * - ``stg_wr_desc``
     - 64
     - out
     - North
     - core
     - 50%
     - not valid
     - Staging descriptor of the packet
   * - ``stg_wr_epoch``
     - 26
     - out
     - North
     - core
     - 50%
     - not valid
     - Epoch of the packet's first copy
   * - ``stg_rq_valid``
     - 1
     - out
     - North
     - core
     - 50%
     - 0
     - Epoch request valid
   * - ``stg_rq_ready``
     - 1
     - in
     - North
     - core
     - 50%
     -
     - The controller accepts the request
   * - ``stg_rq_epoch``
     - 26
     - out
     - North
     - core
     - 50%
     - not valid
     - Epoch requested
   * - ``stg_rd_valid``
     - 1
     - in
     - North
     - core
     - 50%
     -
     - Staging read beat valid
   * - ``stg_rd_ready``
     - 1
     - out
     - North
     - core
     - 50%
     - 0
     - The block accepts the beat
   * - ``stg_rd_data``
     - 512
     - in
     - North
     - core
     - 50%
     -
     - Cell data
   * - ``stg_rd_last``
     - 1
     - in
     - North
     - core
     - 50%
     -
     - Last beat of a burst
   * - ``stg_rd_desc``
     - 64
     - in
     - North
     - core
     - 50%
     -
     - Staging descriptor, as written
   * - ``apb_pclk``
     - 1
     - in
     - South
     - clock
     -
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - 1
     - in
     - South
     - async
     -
     -
     - APB domain reset, active low
   * - ``apb_psel``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - Write when 1
   * - ``apb_paddr``
     - 12
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - South
     - ``apb_pclk``
     - 40%
     -
     - Write strobes, one per byte
   * - ``apb_prdata``
     - 32
     - out
     - South
     - ``apb_pclk``
     - 40%
     - 0
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - South
     - ``apb_pclk``
     - 40%
     - 0
     - Access complete
   * - ``apb_pslverr``
     - 1
     - out
     - South
     - ``apb_pclk``
     - 40%
     - 0
     - Access refused
   * - ``clk_line_hi``
     - 1
     - in
     - South
     - clock
     -
     -
     - 1.0625 GHz line clock
   * - ``clk_line_lo``
     - 1
     - in
     - South
     - clock
     -
     -
     - 644.53125 MHz line clock
   * - ``core_rst_n``
     - 1
     - in
     - South
     - async
     -
     -
     - Core reset, active low
   * - ``rate_sel``
     - 1
     - in
     - South
     - async
     -
     -
     - Rate requested, 1 for 400G and 0 for 100G
   * - ``rate_ack``
     - 1
     - out
     - South
     - core
     - 40%
     - not valid
     - Rate at which the core runs, same coding
   * - ``rate_peer``
     - 1
     - in
     - South
     - async
     -
     -
     - Rate at which the partners run, same coding
   * - ``scan_clk``
     - 1
     - in
     - South
     - clock
     -
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - in
     - South
     - ``scan_clk``
     - 40%
     -
     - Selects ``scan_clk`` for the core and APB domains
   * - ``scan_en``
     - 1
     - in
     - South
     - ``scan_clk``
     - 40%
     -
     - Scan shift enable
   * - ``scan_in``
     - 16
     - in
     - South
     - ``scan_clk``
     - 40%
     -
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - South
     - ``scan_clk``
     - 40%
     -
     - Scan chain outputs, tied low in the RTL and stitched after placement

Streams and channels
====================

A transfer takes place at a rising core clock edge when valid and ready are both
high. Once the block raises a valid, it holds the valid and the payload steady
until the transfer, except at a core reset, when the valid falls at once. The
partners must do the same for their valids. The block can lower a ready in any
cycle, also inside a packet or burst, and you must not make your valid wait for
the block's ready. While the logic behind a port is in reset, or while the ports
are closed for a rate switch, no ready of the block is high and no new valid is
raised.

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

Each beat is one cell. The block sends every beat but the last as 64 bytes and
ignores ``s_axis_tkeep`` on it. On the last beat it takes the byte count as the
index of the highest set bit of ``s_axis_tkeep`` plus one, and as one byte when
no bit is set. Send ``s_axis_tkeep`` set contiguously from bit 0 on the last
beat and all ones on the others.

The block takes beats into a two-entry intake, and ``s_axis_tready`` falls in
the cycle after both entries are full. So when the block holds the oldest beat
back, the ready falls once the beat after it has been accepted as well. The
oldest beat is held in these cases:

* A first beat of a packet of C copies, while the descriptor headroom
  (``DESC_ROOM``) is less than its promise of 2C + 1 descriptors plus the
  promise that the staging-in engine made in the cycle before, and from the
  cycle after a returned packet starts to wait for headroom until it has been
  handed over (specification, Descriptor headroom).
* A first beat, while seven or all eight of the ingress's packet records are
  in use. A packet takes a record when its last cell is written and gives it
  back when the enqueue unit takes the packet, which waits until all its link
  entries are written.
* A first beat, while 28 or more of the enqueue unit's 32 packet places are
  taken. A packet takes a place when its first beat is accepted and gives it
  back when its last copy is issued or the packet is dropped.
* Any beat that is written, while no bank that it may use has a free cell.

A first beat that is dropped for its copy count or its delay needs no headroom
and no record. ``s_axis_tready`` is also low from the cycle after ``CTRL`` bit 0
is cleared. The drops and the delay rules are given in the specification (Time
and release, Intake rules).

``s_axis_time`` shows the time base ``now`` in every cycle. It counts core
cycles from 0 after a core reset, wraps at 2\ :sup:`32` and stops only while
the core clock is stopped during a rate switch. It is not valid during a core
reset.

Egress stream
-------------

Each copy of a packet is sent as a whole packet with the data that arrived.
``m_axis_tkeep`` is all ones on every beat but the last, and on the last beat
its bits 0 to n - 1 are set for a beat of n bytes. ``m_axis_tlast`` marks the
last beat of each copy. While ``m_axis_tready`` is high and copies are due, the
block sends one beat per cycle with no gap inside a copy or between copies,
except while the egress reader walks a cut packet's discard.
Copies leave in slot order, and a late copy leaves in the service of the slot
that it was appended to, with the timing given in the specification (Release
latency and resolution, Late copies and the slot in service).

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

``stg_wr_epoch`` is bits 31:6 of the first copy's release tick and
``stg_rq_epoch`` bits 31:6 of the requested tick, both on the block's tick
count, which runs in 32 bits from the last core reset or ``TICK_SHIFT`` change.
At ``TICK_SHIFT`` 1 to 3 the tick count keeps counting when ``s_axis_time``
wraps, and from then on it differs from ceil(R / 2\ :sup:`TICK_SHIFT`). Treat
epochs as names and return the bursts whose epoch equals the one requested.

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
the block's raised write beat and request are accepted (specification, Rate
switch), so a controller that waits for returns to make room or to take a
request hangs the switch.

A ``TICK_SHIFT`` change renumbers the epochs, so the requests then restart at
the new service epoch plus two. A request raised before the change is accepted
in the old numbering first. The change is accepted only while ``STATUS``
bit 0 is set, with no burst outstanding, so no burst is affected. After a core
reset the requests start at epoch 2.

The controller's staging port must be reset with the core. At every assertion
of ``core_rst_n`` it drops every burst that it holds for the block and forgets
the requests. The block's time base restarts after the reset, so a burst kept
across it would come back when the block next requests its epoch number, and
the block would send it as new traffic.

Staging read channel
--------------------

The controller returns each burst as it was written, with the same beats in the
same order and ``stg_rd_last`` on the last beat. The block takes the packet's
descriptor from the burst's last beat and ignores ``stg_rd_desc`` on the other
beats. Bursts must not interleave, and cycles without a beat inside a burst are
allowed. The bursts of one epoch, and of different epochs, may come back in any
order, because each packet is placed by its release time. A packet that comes
back after its release time is sent late, and copy i is counted in ``LATE`` when its own release time, R + i * ``DUP_GAP`` * 2\ :sup:`TICK_SHIFT`, has passed as the enqueue unit issues it.

The block takes beats into two entries and writes each into a free cell.
``stg_rd_ready`` falls in the cycle after both entries are full. This happens
while no bank that the beat may use has a free cell, and while a returned
packet has not yet passed to the enqueue unit, since the next packet's last
beat waits for it. A packet passes once its link entries are written, the
descriptor headroom is at least 62 and the enqueue unit has a packet place
spare, and at most one packet passes in two cycles. A one-cell packet passes about every five cycles, so a run of one-cell
bursts holds ``stg_rd_ready`` low in most cycles. It is also low from the cycle
after ``CTRL`` bit 0 is cleared.

APB
===

The slave follows APB4 with wait states, byte strobes and error response. A
write to ``CTRL`` or ``TIMING`` changes only the bytes whose ``apb_pstrb`` bit
is set. Reads of ``ID``, ``CTRL``, ``TIMING`` and ``STATUS``, writes to the
read-only registers and every access to an unmapped address are served in the
APB domain with one wait state. Every other access reaches the core through a
handshake of two synchronizers each way, and ``apb_pready`` stays low until the
core has answered. Such an access waits, with no timeout, while the core is in
reset or its clock is stopped. After a reset of either domain the APB domain
reloads its copy of the configuration through the same handshake, and accesses
wait while it does.

An access to an unmapped address completes with ``apb_pslverr`` and read data
0. A write to a read-only register changes nothing and completes without
error.

The block decodes the register from bits 11:2 of ``apb_paddr`` and ignores
bits 1:0. An access to any byte address of a register's word acts on that
register as at its aligned address, and only ``apb_pstrb`` selects the
bytes that a write changes.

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
       the next cycle. The egress, staging writes and requests go on. Other
       bits read 0, and writes to them are ignored.
   * - 0x008
     - ``TIMING``
     - RW
     - 0x0000_0002
     - [1:0] ``TICK_SHIFT``, [10:8] ``DUP_GAP`` in ticks. Values 5 to 7 of
       ``DUP_GAP`` are reserved and are not checked, so never write them. A
       write closes ``s_axis_tready`` and ``stg_rd_ready`` for 7 to 12 core
       cycles, longer while the controller holds a raised request
       (specification, Near horizon and TICK_SHIFT). A write that
       finds the block not idle then completes with ``apb_pslverr`` and
       changes nothing, whatever its strobes. Other bits read 0, and writes to
       them are ignored.
   * - 0x00C
     - ``STATUS``
     - RO
     - follows the core
     - [0] idle, set when no cell is in use and no burst is outstanding in
       external memory, [1] ``rate_ack``, [2] rate switch in progress, from
       the start of a switch, and from the end of a core reset, until the
       synchronized ``rate_peer`` equals ``rate_ack``, [3] core in reset, [4]
       reference-count sweep in progress. While bit 3 is 1 the other bits are
       not valid. Bits 0 to 2 and 4 pass a two-stage synchronizer, and bit 0
       trails the cell count by a cycle. The outstanding bursts (bursts
       written less packets returned) are counted in 30 bits, which do not
       wrap (specification, Near horizon and TICK_SHIFT).
   * - 0x010
     - ``NOW``
     - RO
     - counts from 0
     - Time base, taken in the core cycle that takes the access
   * - 0x014
     - ``FREE_CELLS``
     - RO
     - 1,024
     - [10:0] free cells. A cell counts as used from its grant to a bank
       until its free, and the count follows grants and frees two cycles
       late.
   * - 0x018
     - ``FREE_DESC``
     - RO
     - 1,019
     - [10:0] free descriptors. Placeholders count as used, and each of the
       five far lists keeps one, so an idle block reads 1,019.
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
     - Packets passed to the enqueue unit from the ingress, dropped and cut
       packets not counted
   * - 0x024
     - ``PKTS_OUT``
     - RO, clear
     - 0
     - Copies whose last beat was accepted on the egress stream
   * - 0x028
     - ``DROP_COPY0``
     - RO, clear
     - 0
     - Packets dropped for a copy count of 0
   * - 0x02C
     - ``DROP_DELAY``
     - RO, clear
     - 0
     - Packets dropped for a delay of 2\ :sup:`30` cycles or more, with a copy
       count other than 0
   * - 0x030
     - ``DROP_OVERSIZE``
     - RO, clear
     - 0
     - Packets cut for more than 256 cells
   * - 0x034
     - ``LATE``
     - RO, clear
     - 0
     - Copies, each counted in ``LATE`` when its own release time, R + i * ``DUP_GAP`` * 2\ :sup:`TICK_SHIFT`, has passed as the enqueue unit issues it
   * - 0x038
     - ``FAR_OUT``
     - RO, clear
     - 0
     - Bursts written whose last beat was accepted
   * - 0x03C
     - ``FAR_IN``
     - RO, clear
     - 0
     - Returned packets passed to the enqueue unit
   * - 0x040
     - ``CELLS_IN``
     - RO, clear
     - 0
     - Cells from the ingress stream granted a bank, so dropped beats are not
       counted and the first 256 cells of a cut packet are
   * - 0x044
     - ``CELLS_OUT``
     - RO, clear
     - 0
     - Beats accepted on the egress stream

A counter counts in the cycle in which the step named in its row takes place,
which can trail the transfer at the ports by many cycles under load. Only the
totals at rest are exact.

Offsets 0x048 to 0xFFC are unmapped. The counters are 32 bits wide and wrap. A
write of any value, with any strobes, clears a counter. The counters, ``CTRL``
and ``TIMING`` live in the core, so a core reset clears the counters and an APB
reset leaves all of them as they are. ``CTRL`` and ``TIMING`` read back the
value in effect in the core, and after a core reset alone the core takes them
back from the APB domain.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An APB read of a counter and a counted event in one core cycle
     - The read returns the count before the event, and the next read shows
       it.
   * - An APB clear of a counter and a counted event in one core cycle
     - The event is counted after the clear, so the counter holds 1. No event
       is lost or counted twice.
   * - An APB read of ``NOW``, ``FREE_CELLS``, ``FREE_DESC`` or ``DESC_ROOM``
       and a change of the value
     - The read returns the value of the core cycle that takes it, with the
       lags given under Registers.
   * - An ingress packet, a returned packet and a diverted far packet ready
       for the enqueue unit in one cycle
     - The enqueue unit takes one packet at a time, the diverted packet first,
       then the returned packet, then the ingress packet. A diverted or
       returned packet is taken only while a place is free, and the ingress
       packet, which holds its place already, passes it meanwhile. Within a
       slot their copies are appended in the order taken. A packet may be appended ahead of
       earlier packets in other slots (specification, Late copies and the slot
       in service).
   * - Copies of several packets appended to one slot
     - They are sent in the order of their appends, back to back. Copies of
       one packet are appended in copy order, and copies of packets that
       wait in the enqueue unit together in arrival order, except copies
       whose tick had begun by the write tick, which follow in issue order,
       and the first copy of a far packet that became near while it waited
       to issue, which may go ahead of an older packet's later copy
       (specification, Late copies and the slot in service). Seen from the
       ports, the cycle
       in which a packet completes depends on bank contention, so the order of
       copies of different packets in one slot is free.
   * - An append to a slot and the walk of that slot
     - The copy is never lost. It is sent in the same service of the slot,
       after the copies appended before it. Copy i is counted in ``LATE`` when its own release time, R + i * ``DUP_GAP`` * 2\ :sup:`TICK_SHIFT`, has passed as the enqueue unit issues it.
   * - Copies of one packet and the free of its cells
     - The egress reads one copy at a time. The copy that finds C - 1 copies
       sent is the last one and frees each cell as it reads it, after every
       earlier copy has read that cell. Back-to-back copies of one packet take
       the count through forwarding, so exactly one copy frees the chain.
   * - A free and an allocation of one cell
     - They cannot meet in one cycle. A cell can be allocated only after its
       free has been recorded, and never while it is in use.
   * - Frees from the egress and the staging-out engine in one cycle
     - They always name different cells, because a chain is either near or
       far. Both take effect in that cycle.
   * - Ingress and staging-in cell requests in one cycle
     - The ingress is granted first, and the staging-in engine a different
       bank. When no bank is left for the staging-in write, it waits, and
       ``stg_rd_ready`` falls once both of its beat entries are full.
   * - Ingress and staging-in writes into one bank
     - Each writer has its own write register in the bank, written into the
       macros in a cycle that no reader holds the bank. When both are full they
       are written in turn, the ingress first after a core reset. No cell is
       lost and nothing changes at the ports.
   * - Egress and staging-out reads of one bank
     - The egress reads first, and the staging-out read follows in a later
       cycle.
   * - An ingress packet and a returned packet for the last descriptors
     - Both can take headroom in one cycle, because the staging-in engine hands
       a packet over only with a headroom of 62, enough for both. From the
       cycle after a returned packet starts to wait for headroom, no ingress
       packet is admitted until it has been handed over, so the returned packet
       goes first.
   * - A far burst and the request for its epoch
     - The request is raised only when no burst of that epoch is open, and no
       burst of the epoch is opened after it. Far packets of the epoch still
       on chip go to the enqueue unit instead.
   * - A returned packet and the service of its slot
     - The packet is appended like an ingress packet. Copy i is counted in ``LATE`` when its own release time, R + i * ``DUP_GAP`` * 2\ :sup:`TICK_SHIFT`, has passed as the enqueue unit issues it.
   * - A packet with a copy count of 0 and a delay of 2\ :sup:`30` or more
     - Dropped and counted in ``DROP_COPY0`` only.
   * - An APB access to the core during a rate switch
     - It is served on whichever line clock the core runs, and waits only
       while the core clock is stopped. A ``TIMING`` write is refused as at
       any other time while ``STATUS`` bit 0 is 0.
   * - An APB access to the core during a core reset
     - It waits for the end of the reset. If the APB domain raised it before
       it saw the core's reload request, the core takes it in the first cycle
       after the reset, ahead of the reload. A ``CTRL`` or ``TIMING`` write
       then takes effect, because the block is idle after a core reset, and
       the reload carries the written value. A read returns the value after
       the reset. An access raised after the reload request waits for the
       reload and is then served as usual.
   * - An APB access during an APB reset
     - No access is served. An access in flight when the reset is asserted is
       abandoned, and a write that had reached the core may or may not take
       effect. The registers show the core's values after the reset.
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
   * - A change of ``rate_sel`` before ``rate_ack`` equals it
     - ``rate_sel`` should stay stable until then (specification, Rate
       switch). If it changes, the block grants the synchronized ``rate_sel``
       of the cycle in which its ports have drained. A change back before
       that closes and reopens the ports at the old rate with no change of
       ``rate_ack``. A change after it starts another switch once the
       partners have confirmed the first through ``rate_peer``.
