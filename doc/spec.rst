========================
Tigress-PB specification
========================

.. Figures that the RTL and synthesis fix. Each is set once here from measurement.

.. |release_latency| replace:: 4
.. |sweep_cycles| replace:: 64
.. |append_cycles| replace:: 12
.. |cell_area| replace:: 14,134
.. |core_area| replace:: 86,046

Tigress-PB (``tigress_pb``) holds the packets of one 400G port for a programmed
delay and sends each one at its release time, as many times as its copy count
asks. The chip places eight of them, one per port. The block is one flat
hardened macro in ASAP7, clocked at 1.0625 GHz at 400G and at 644.53125 MHz at
100G, with about 50,000 placed cells and 18 SRAM macros.

Data flow
=========

A packet arrives on the 512-bit ingress stream, one 64-byte cell per beat. The
first beat carries the release time and the copy count in ``s_axis_tuser``. The
block drives its own time base on ``s_axis_time``, so the upstream impairment
engine stamps release times in the same count.

The ingress writer takes a free cell for each beat and writes it in the same
cycle into a bank that the bank arbiter chooses. Consecutive cells of one
packet are placed in different banks. Each cell has a link entry that points to
its successor, and the link entry is written one or more cycles after the cell,
when the link macro of its bank is not being read. A packet is complete when its
last cell and all of its link entries are written.

A complete packet is near or far by the epoch rule (see `Near and far
packets`_). For a near packet the enqueue unit appends one descriptor per copy
to the calendar slot of that copy's release tick. A far packet gets one
descriptor on the far list of its epoch, and the staging-out engine writes it to
the external memory controller.

The release scheduler serves the 256 calendar slots in turn. All descriptors
in a slot is due in the first cycle of the slot's tick, and the scheduler hands
the descriptors to the egress reader in list order. The egress reader walks the
cell chain at one cell per cycle onto the egress stream. The reference-count
store counts the copies sent, and the last copy frees each cell as it is read.
The staging-in engine requests each far epoch before it is due, writes the
returned packets into free cells and passes them to the enqueue unit like
ingress packets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``tigress_pb``
     - Top level with the ports, units and macros
   * - ``tpb_clock_switch``
     - Glitch-free switch of the two line clocks and the scan clock, its reset
       synchronizers, and the test clock mux of the APB domain
   * - ``tpb_reset_sync``
     - Reset synchronizer of each domain, held inactive in test mode
   * - ``tpb_apb_regs``
     - APB slave, configuration, counters and the handshake into the core
   * - ``tpb_rate_ctrl``
     - Closes the ports around a rate switch and grants it
   * - ``tpb_ingress``
     - Stream intake, tag capture, drops, descriptor headroom, cell writes and
       deferred link writes
   * - ``tpb_free_cells``
     - Free bitmap and free-cell cache of each bank
   * - ``tpb_bank_arbiter``
     - Matches the four requesters to the banks every cycle
   * - ``tpb_bank``
     - Two data macros, a link macro, the link write queue and the read select
   * - ``tpb_enqueue``
     - Descriptor allocation, copies, slot appends and the far lists
   * - ``tpb_calendar``
     - Slot heads in a macro, slot tails and non-empty bits in flip-flops
   * - ``tpb_desc_store``
     - The four descriptor macros and their write buffer
   * - ``tpb_sched``
     - Time base, ticks, slot service, list walk and epoch requests
   * - ``tpb_refcount``
     - Read-modify-write of the reference counts with forwarding
   * - ``tpb_egress``
     - Chain walk, copy accounting, frees and the egress stream
   * - ``tpb_stage_out``
     - Far list walk, write bursts and frees
   * - ``tpb_stage_in``
     - Read bursts and their cell writes

Each macro sits behind a ``tpb_sram_*`` wrapper, and clock gates, clock ORs and
synchronizers sit behind ``tpb_clock_gate``, ``tpb_clock_or`` and ``tpb_sync``.

Storage
=======

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 50

   * - Store
     - Macro
     - Count
     - Organization
   * - Cell data
     - ``fakeram7_256x256``
     - 8
     - Two per bank, bits 255:0 in the low macro and 511:256 in the high one
   * - Cell links
     - ``fakeram7_256x32``
     - 4
     - One per bank, one entry per cell
   * - Descriptors
     - ``fakeram_256x64``
     - 4
     - 1,024 descriptors, macro ``ptr[1:0]``, row ``ptr[9:2]``
   * - Calendar
     - ``fakeregfile_128x64``
     - 1
     - Head of slot ``s`` in word ``s[7:1]``, bits 31:0 for even and 63:32 for
       odd slots, written with the mask
   * - Reference counts
     - ``fakeregfile_64x64``
     - 1
     - One 4-bit count per head cell, word ``head[9:4]``, nibble ``head[3:0]``

The bank count is ``NUM_BANKS`` in ``tpb_pkg`` and is 4. It may be set from 3 to
5 after synthesis, and capacity, staging rate and macro count follow it. At 5
banks the 1,280 cells need a second reference-count macro. A cell pointer is 10
bits, with the bank in bits 9:8 and the index in bits 7:0.

All macros read in one cycle with 218 ps from clock to data and 50 ps of setup
and hold. These figures come from a typical-only model, so the timing figures
below that use them is an estimate.

Link entries and descriptors
----------------------------

.. list-table:: Link entry, written for each cell
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Next cell (not used on the last cell)
   * - 10
     - Last cell of the packet
   * - 16:11
     - Bytes minus one of this cell (63 on all cells but the last)
   * - 20:17
     - Bank of the next cell, one bit per bank (bit 17 for bank 0), so that a
       reader finds the next bank without a compare
   * - 31:21
     - Zero

.. list-table:: Near descriptor, one per copy on a slot list
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Next descriptor
   * - 19:10
     - Head cell
   * - 23:20
     - Copy count of the packet (1 to 15)
   * - 24
     - Discard (walk and free the chain, send nothing)
   * - 25
     - Late
   * - 63:26
     - Zero

.. list-table:: Far descriptor, the first of two words per far packet
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Its extension word
   * - 19:10
     - Head cell
   * - 23:20
     - Copy count
   * - 29:24
     - Bytes minus one of the last cell
   * - 61:30
     - Release time
   * - 63:62
     - Zero

.. list-table:: Far extension, the second word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - Next far descriptor on the list
   * - 17:10
     - Cells minus one
   * - 63:18
     - Zero

A far packet takes two descriptor words, because its release time, copy count,
last-cell bytes and cell count don't fit one word with two pointers. The
staging descriptor needs the cell count on the first beat of the burst.

Bank arbitration
----------------

A bank serves one access per cycle on its data macros. The egress read is
always granted, in the request's own cycle. The staging-out read is granted in
its own cycle unless the egress holds its bank. Read data leaves the macros in
the next cycle through the read select of the bank that was read.

Writes do not meet the readers in the arbiter. Each bank has one write register
for the ingress and one for the staging-in engine, and the arbiter grants a
writer a bank whose register for that writer is empty, has a free cell, and is
not the bank of the writer's previous cell, starting with the next bank in
rotation. The granted cell waits in the register from the next cycle on, and
one register is written into the macros in each cycle in which no reader holds
the bank:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers full
     - Register written
   * - Ingress only
     - Ingress
   * - Staging-in only
     - Staging-in
   * - Both
     - The one that was not written the last time both were full. After a core
       reset the ingress register goes first.

When both registers stay full, they are written in turn. A cell therefore waits
in its register at most until the second cycle in which no reader holds its
bank. The grants come from registers alone, and of a link just read only its
one-hot next-bank field reaches the macro pins.

A bank's link macro is read together with its data macros. Each bank has two
link write queues of four entries, one for the ingress and one for the
staging-in engine. In a cycle when no reader holds the bank, it writes one
entry, from the two queues in turn when both hold entries. A link entry waits
while both write registers of its bank are full, so a cell's data always
reaches the macros before its link. With the egress, the staging-out engine,
the ingress and the staging-in engine each at about a cell a cycle, a bank
can take 20 cycles to drain a full link queue.

Time and release
================

The time base ``now`` is a 32-bit count of core cycles. It starts from 0 when a
core reset ends and wraps at 2\ :sup:`32`. It stops only while the core clock is
stopped during a rate switch, so release times count core cycles and not
nanoseconds. Times and epochs compare by serial-number arithmetic.

A tick is 2\ :sup:`TICK_SHIFT` cycles, with ``TICK_SHIFT`` from 0 to 3. Slot =
tick mod 256 and epoch = tick / 64. For a packet with release time R and copy
count C, copy i (0 to C-1) has the release tick

   T\ :sub:`i` = ceil(R / 2\ :sup:`TICK_SHIFT`) + i * ``DUP_GAP``

with ``DUP_GAP`` from 0 to 4 ticks. Copy i is due in cycle T\ :sub:`i` *
2\ :sup:`TICK_SHIFT`. The copies of one packet span at most 56 ticks.

The scheduler counts ticks in 32 bits, and slots and epochs are taken from
this count. The count is now / 2\ :sup:`TICK_SHIFT`, rounded down, when a
core reset ends and again when the scheduler takes a new ``TICK_SHIFT``, and
it steps by one in each cycle in which now becomes a multiple of 2\
:sup:`TICK_SHIFT`. It does not wrap with now, so the epochs keep rising. The
enqueue unit places T\ :sub:`i` on the count by the difference of ceil(R /
2\ :sup:`TICK_SHIFT`) and now / 2\ :sup:`TICK_SHIFT`, so copy 0 is due in
the first cycle at or after R in which a tick begins, and copy i is due i *
``DUP_GAP`` ticks later.

Release latency and resolution
------------------------------

The release resolution is one tick. All descriptors in a slot are due in the
first cycle of its tick, whatever its release time within the tick.

The release latency L is |release_latency| cycles. When the egress is idle, no
earlier descriptor is waiting, no reader holds a bank that the packet's link
entries need, and the packet's last beat was accepted at least
16 cycles before the due cycle, the first beat of a copy due in cycle n is valid
on ``m_axis`` in the cycle in which ``s_axis_time`` shows n + L. L is the
same at both rates and all values of ``TICK_SHIFT``, and is at most 10. The emulator's
delay calibration subtracts L and rounds to the tick, so a copy leaves between L
and L + 2\ :sup:`TICK_SHIFT` - 1 cycles after its release time.

Due copies leave in slot order, and within a slot in list order. The egress
sends one beat per cycle while ``m_axis_tready`` is high, across copy and packet
boundaries. After a backlog the scheduler crosses empty slots a group of eight
or more at a step, using one non-empty bit per group, and a shorter step of up
to eight slots may pass into the next group, onto its first non-empty slot
within the bound below. Each close reads the
head of the next non-empty slot up to eight slots on, or of the first
non-empty slot of the next non-empty group, when that slot lies at or before
the slot of the next cycle's tick (the bound, which may lie in the same
group), also when the slot that the close moves onto is empty. A close onto
an empty slot chains on to the next one. So the egress
goes on sending one beat per cycle until the backlog has drained. A group
step lands on the first slot of its target group even when that slot is
empty, which costs no cycle, because the next close reads the head of the
group's first non-empty slot from there. A copy waiting to issue holds
back a close's lead, within eight slots or beyond, only when its slot lies
between the slot that the close moves onto and the slot whose head the
close reads. A copy bound for either of these slots holds that slot open
while it is written, so it costs no cycle. A late copy never holds back a
lead, because its slot lies at or beyond every slot that the close can
reach in its issue cycle.

Late copies and the slot in service
-----------------------------------

Every copy is bound to a calendar slot when the enqueue unit issues it. The
scheduler keeps the write tick, the tick three cycles after the issue, which
is one cycle after the copy's write when nothing stalls. A copy whose
release tick has begun by the write tick, and every discard, is appended to
the slot of the write tick, after the copies already in it. When the write
tick lies 256 slots or more ahead of the slot in service, such a copy goes to
the slot before the slot in service, 255 slots ahead of it, instead. Every
other copy goes to the slot of its own release tick. The slot in service never
passes the tick, so every copy's slot lies at or ahead of the slot in service
and within 255 slots of it. Copies of one packet issue in copy order and their
slots never move back, so they leave in copy order.

A late copy therefore leaves after every copy in the slots up to its write
tick, including copies due after it, and behind a backlog it can wait for up
to 255 slots of them. Copy i is counted in ``LATE`` when its own release time,
R + i * ``DUP_GAP`` * 2\ :sup:`TICK_SHIFT`, has passed as the enqueue unit
issues it.

The slot in service closes once its tick has ended, its walk has reached the
live tail, and no copy bound to it is in the enqueue unit's lookup or write
stage. A bound copy is written by the last cycle of its slot's tick, also
when a far packet's second descriptor word holds it in the lookup stage for a
cycle and when the far lists are merged at an epoch change: the merge write
waits for an empty write stage, and the issue stage is held from the cycle in
which the merge is armed until it is written, one to three cycles. With no stalled descriptor write the slot therefore closes in the first
cycle after its tick when the walk rests at the tail, or in the second when a
copy was written in the tick's last cycle. Beyond that only the walk of copies still waiting in the slot, or a
descriptor write that waits for the buffer, keeps it open.

The append follows the packet's last beat by up to |append_cycles| cycles when no
reader holds a bank that the packet's link entries need and no earlier copy
or queued packet goes ahead of it in the issue order below, and otherwise by
the time until its tick lies 16 cycles ahead of the write tick at the latest.
So, with the egress
idle, a first copy whose release tick begins before the cycle of the last beat
is always counted late, and a copy whose release time is more than
|append_cycles| cycles after that cycle is counted late only under bank
contention. Under bank contention the append has no bound.

The enqueue unit issues one copy a cycle, earliest tick first. Every near
packet that has not finished issuing waits in a store of 32 entries, ordered
by the tick of its next copy and then by arrival, and in each cycle the issue
stage takes the earliest of the rest of its own packet, the packet in the tick
stage and the front of the store. A packet whose tick has begun counts as due
16 cycles after the write tick, so that a stream of late packets cannot pass a
packet that is about to fall due. Copies of packets that wait together
therefore enter a slot in arrival order, and a packet waits only for copies
with earlier ticks and for older packets' copies of its own tick.

Late, far and discarded packets take no place in that order. The tick stage
hands each one that the issue stage does not take at once to a queue of 32
entries in arrival order, so the packet stages behind it never stall. The
queue's front counts as due 16 cycles after the write tick: it goes ahead of
every near packet whose next tick lies later, and a near packet at or before
that bound goes first. A late rest from the queue moves aside for such a
packet and waits at the queue's front, while the rest of a near packet whose
tick began while it waited keeps the issue stage for its at most 14 more
copies. A far packet takes two descriptor writes, one cycle more than a near
copy, and a far packet whose first copy became near while it waited is issued
as near. A packet from the queue does not issue while a far packet is in the
lookup stage, which costs it no cycle, because it would wait there behind the
far packet's second write. When it waits in the issue stage for that, or for
a far packet's second write or the far lists' shift, it also moves aside for a
near packet due soon. The queue cannot overflow, since each of its packets
holds one of the 32 places.

So a near packet that arrives while the queue is busy is appended once its
tick lies within 16 cycles of the write tick, at the latest, and still before
that tick begins. Behind late, far and discarded packets it therefore leaves
at its due cycle plus L, and it is counted late only under the conditions
above.

Each packet holds one of 32 places from the acceptance of its first beat (a
returned or diverted packet from the enqueue unit's input) until its last copy
issues or the ingress drops it. The ingress holds ``s_axis_tready`` low at a
first beat while 28 or more places are taken, which leaves room for the
packets in flight. Returned and diverted packets wait at the enqueue
unit's input for a place, while ingress packets, which hold theirs already,
pass them: the input takes a diverted packet first and then a returned one
while a place is free, and an ingress packet otherwise. So no accepted packet
waits behind one that can neither issue nor wait in the store or the queue.

Intake rules
------------

The delay of a packet is R minus the value of ``s_axis_time`` in the cycle in
which its first beat is accepted, as a signed 32-bit number.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Copy count 0
     - All beats are accepted and dropped, and ``DROP_COPY0`` counts the packet
   * - Delay of 2\ :sup:`30` or more
     - All beats are accepted and dropped, and ``DROP_DELAY`` counts the
       packet
   * - Negative delay
     - Copies whose release tick has begun by the write tick are appended to
       its slot (see `Late copies and the slot in service`_) and counted late
   * - More than 256 cells
     - The first 256 cells are freed through one discard descriptor in the slot
       of the write tick, the rest is accepted and dropped, and ``DROP_OVERSIZE``
       counts the packet. The egress reader walks the discard at a cell a
       cycle, so copies due behind it wait up to 256 cycles for each such
       discard ahead of them while the egress idles.

Copies and the reference count
==============================

The reference-count store holds the number of copies already sent for each head
cell. The egress reads it when it starts a copy and writes it one cycle later,
with forwarding between back-to-back copies in one word. The copy that reads C-1
is the last one. It writes 0 and frees each cell of the chain as it reads it.
After a core reset the store is cleared by a sweep of |sweep_cycles| cycles, and
no port opens until the sweep has ended.

Each slot list is a FIFO that ends in an allocated, unfilled placeholder. An
append fills the placeholder and links a new one in a single descriptor write.
Slot tails and non-empty bits are flip-flops, so an append never reads the
calendar, whose read port serves only the scheduler. The descriptor macros
have two read ports in effect. Port 1 serves the scheduler's walk and head
reads. Port 2 serves the staging-out engine's reads and is granted in every
cycle in which port 1 does not read the same macro, and the engine is told the
grant a cycle after its request. Descriptor writes pass a four-entry buffer that
writes to a macro that neither port reads in the cycle and forwards to the walk.
A read that the scheduler offers but port 1 does not take holds neither a
staging-out read nor a buffered write, and a walk that rests at the live tail of
the slot in service requests no descriptor read. In the bench's descriptor_wait run
the buffer held ``write_ready`` low at most 4 cycles in a row. A slot closes, frees its placeholder and clears its non-empty bit only
in a cycle in which no copy bound to it is in the enqueue unit's lookup or write
stage.

Near and far packets
====================

A packet is near when the epoch of its first copy's tick is at most two more
than the service epoch S, and far otherwise. A near first copy is then at most
191 ticks ahead of the slot in service and its last copy at most 247, within the
256 slots.

A far packet is placed on one of five far lists: one for each of epochs S+3 to
S+6 and one for all later epochs. The staging-out engine takes the earliest
non-empty list first and writes the packet as one burst with its staging
descriptor and the epoch of its first copy. It holds two bursts, the one on the
write channel and the next, whose cells it can start to read before the first
has left. It frees each cell when the controller accepts that cell's beat.

When the service epoch becomes S, the block requests epoch S+2. It raises the
request only when no burst of epoch S+2 is open, and after raising it opens no
burst of S+2. A packet of an epoch that has already been requested is passed to
the enqueue unit with no cell read. Epochs are requested once each and in order.
The controller returns all bursts of the requested epoch whose last beat it
accepted in a cycle before the one in which it accepted the request. This leaves
the controller 128 ticks between the request and the start of the epoch, less
the time to finish a burst that was open when S began.

Capacity and throughput
=======================

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Resource
     - Limit
     - Derivation
   * - Cells
     - 1,024
     - 256 per bank at 4 banks
   * - Packet length
     - 256 cells
     - Longer packets are dropped
   * - Copies of a packet
     - 1 to 15
     - 4-bit count, 0 drops the packet
   * - Descriptors for copies
     - at least 763
     - 1,024 less the five far-list placeholders and one placeholder per
       non-empty slot (256 at most)
   * - Packets of 15 copies
     - 49
     - 48 stored packets leave a headroom of 763 - 720 = 43, the 49th is
       admitted and leaves 28, and the 50th needs 31
   * - Packets in the enqueue unit
     - 32
     - Places held from acceptance to the last issued copy, 28 before a
       first beat is held
   * - Delay
     - below 2\ :sup:`30` cycles
     - 1.01 s at 400G, 1.67 s at 100G

The ingress holds ``s_axis_tready`` low while a first beat waits for descriptor
headroom (see `Descriptor headroom`_) or for one of the enqueue unit's packet
places, on any beat while no bank it may use has a free cell, and while
``CTRL`` bit 0 is 0.

The block sustains one cell in and one cell out per cycle for near and late
traffic, one-cell packets included. A full 400G line of 65-byte frames (85 bytes on the
wire) needs 588 million packets of two cells per second, which is 1.11 cells per
cycle. This exceeds the one cell per cycle that the block is specified for, so
such traffic is held back by ``s_axis_tready``.

Descriptor headroom
-------------------

The issue stage of the enqueue unit takes two descriptors for every copy, the
copy and a new placeholder, and returns the spare after the write when the slot
was not empty. A far packet takes two descriptor words on its far list instead.
So that the issue stage never waits for descriptors, every packet is promised
its descriptors as it enters the pipeline, and the ingress keeps a headroom
count: the free descriptors less those promised and not yet taken. The issue
stage takes its descriptors from a cache of 16, which a search of the free
bitmap refills with up to four a cycle, one from each descriptor macro. The
refill pushes them in macro order, from a first macro that steps every 16
pushes, so that successive placeholders lie in different macros and their
writes drain while the walk reads one macro. With few
descriptors free, the issue stage can wait a few cycles for the search, but
never for a descriptor that is not free.

A packet of C copies is promised 2C + 1 descriptors, so a packet of 15 copies is
promised 31. Two per copy cover the issue stage. The extra one leaves every far
packet at least one promised descriptor beyond its two words, which pays for a
link word of a far-list merge. A near packet holds its promise from admission
until it has issued, and from then on its descriptors come back one by one as
the walk, the slot close and the spare return free them. A far packet holds its
promise while it waits on its far list, and the staging-out engine returns it
in the cycle in which it takes the packet into a burst entry. The packet's two
words have been read and freed by then. The return reaches the headroom three
cycles later. When the packet comes back, the staging-in engine promises its
descriptors again.

When the service epoch advances, the far lists move down by one epoch. The
nearest list then holds packets whose epoch is already requested, and the list
of the new S+3 is joined behind it. A link word joins the two only when both
hold packets. It is written into the placeholder of the nearer list and points
to the first packet of the other.
When either list is empty, its placeholder moves to the later-epochs list and
no descriptor is taken. So every link word on a far list stands in front of a
packet that the walk reads after it, and the link word is charged to that
packet. The staging-out engine frees the link word when it reads it, before it
takes the packet behind it, so the packet's promise is still held while the
link word is allocated. A merge happens at most once per epoch change, each time
in front of a different packet, however long the staging-out engine is held.
The ``staging_stall`` run holds the write channel for twelve epochs while the
lists merge at ten epoch changes, and reads ``FREE_DESC`` 1,017 and
``DESC_ROOM`` 1,016 with one far packet of one copy on its list.

The headroom is 1,019 after a core reset, the 1,024 descriptors less the five
far-list placeholders, and you can read it as ``DESC_ROOM``. It changes as
follows:

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event
     - Headroom
   * - The ingress admits the first beat of a packet of C copies
     - Less 2C + 1
   * - The staging-in engine hands a returned packet of C copies to the
       enqueue unit
     - Less 2C + 1
   * - The walk, a slot close or a spare return frees a descriptor
     - Plus 1, a cycle after ``FREE_DESC``
   * - A near packet has issued all its copies
     - Plus 1
   * - The staging-out engine takes a far packet of C copies into a burst
       entry
     - Plus 2C + 1, three cycles later
   * - The staging-out engine frees a far packet's words or a link word, or
       diverts a packet to the enqueue unit
     - No change, because the words were taken out of a promise that is
       still held
   * - The ingress cuts a packet of C copies at 256 cells
     - Plus 2C - 2, because the cut packet leaves as one discard

A first beat of C copies is admitted only while the headroom is at least
2C + 1 plus the promise that the staging-in engine made in the cycle before,
which reaches the count a cycle late. It is also held while the staging-in
engine waits for headroom and while the ingress has no packet record to spare.
The beat then waits in the two-entry intake, and ``s_axis_tready`` falls once
both entries are full. Packet records complete in arrival order once their
link entries are written, and a link entry waits while a reader holds its
bank. The egress holds a bank for C cycles when it sends the C copies of a
one-cell packet in a row, and for 2C when the next packet's cell lies in the
same bank, so the ingress can be held for about that long, less the cycles
in which it fills its spare records. A packet that is dropped at its first beat (copy count
0, or a delay of 2\ :sup:`30` cycles or more) needs no headroom.

The staging-in engine takes returned beats whenever its two beat entries have
room and writes them into free cells. It hands a finished packet to the enqueue
unit only with a headroom of at least 62. Its test is a flag that is loaded at
the end of cycle t - 1 from the next value of the count, so the flag of cycle t
is set when the headroom at the start of cycle t is at least 62. That value
already holds the ingress admission of cycle t - 1 and the staging-in promise
of cycle t - 2. The 62 must then cover only the engine's own promise and an
ingress admission in cycle t, at most 31 each. The engine's hand-offs are at
least two cycles apart, because its completion register is empty in the cycle
after each one, so the promise of cycle t - 1 never meets the flag. While the
engine waits, no ingress packet is admitted, so the headroom only grows until
the hand-off, and ingress traffic can't hold returned packets off for good. The
last cell of the next returned packet waits behind the held one, and
``stg_rd_ready`` falls once both beat entries are full.

A fixed reserve of free descriptors, as the block first had, would have to
cover every packet between the reserve test and the issue stage. That is up to
19 packets of 30 descriptors and 2 more, 572 in all, which leaves 452 for the
slot lists, fewer than the 956 that ``TICK_SHIFT`` 2 needs for one-cell
packets (see `Near horizon and TICK_SHIFT`_). The headroom charges a near
packet only while it is on its way to the issue stage. With one-cell packets every cycle at
``TICK_SHIFT`` 2, the slot lists hold 956 descriptors and the at most 19
packets on their way are promised 3 each, 57 in all, so about 1,013 of the
1,019 are in use or promised. The workload run measures 1.0000 cells per cycle
in and out in this case.

Packets of many copies use up the descriptors sooner (49 packets at 15 copies
with every slot non-empty, see the table above), and the ingress then waits for
descriptors to come back.
The release latency holds only for a last beat accepted 16 cycles before the
due cycle, so a packet held there until after its release leaves late, and its
copies are counted in ``LATE``. The ``descriptor_wait`` run holds such a packet
at the ingress for 1,192 cycles (design review R34).

Near horizon and TICK_SHIFT
---------------------------

A near packet holds its cells until its last copy has been read. With one copy
the cells stay on chip for up to 191 ticks. With C copies the input can reach
at most 1/C cells per cycle, because the egress sends one cell per cycle. At 400G the input can reach one cell per
cycle, and the worst case is one copy. At 100G the line carries at most 0.456
cells per cycle (65-byte frames at 644.53125 MHz), and the worst case is two
copies with ``DUP_GAP`` 4 (195 ticks at 0.456 cells per cycle).

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 23 23

   * - ``TICK_SHIFT``
     - Tick (cycles)
     - Near horizon (cycles)
     - Cells held at 400G
     - Cells held at 100G
   * - 0
     - 1
     - 191
     - 191
     - 89
   * - 1
     - 2
     - 382
     - 382
     - 178
   * - 2
     - 4
     - 764
     - 764
     - 356
   * - 3
     - 8
     - 1,528
     - 1,528
     - 712

Against 1,024 cells, the largest usable ``TICK_SHIFT`` is 2 at 400G and 3 at
100G. At 400G, 3 exceeds the store even for full cells at line rate (0.735
cells per cycle, 1,123 cells). At ``TICK_SHIFT`` 2 and one-cell packets every
cycle, the 764 copies and up to 192 placeholders take 956 of the 1,024
descriptors. The reset value of ``TICK_SHIFT`` is 2. ``TICK_SHIFT`` and
``DUP_GAP`` can be written only while the block is idle.

The block is idle when no cell is in use and the count of outstanding bursts
is 0. A ``TIMING`` write waits 6 core cycles in the core with
``s_axis_tready`` and ``stg_rd_ready`` low, so that a first beat accepted
before the close holds a cell by then, and is then taken or refused on that
test. A taken write that changes ``TICK_SHIFT`` keeps both low until the
scheduler has realigned to it, which renumbers the tick count (see `Time and
release`_) and waits for a request that is raised but not yet accepted. So
``s_axis_tready`` is low for 7 cycles around a refused write or one that keeps
``TICK_SHIFT``, and for 10 to 12 cycles around one that changes it at either
rate, longer while the controller holds a raised request. The egress, staging
writes and requests go on meanwhile. The request raised before the
realignment keeps the old numbering, and the next one is (now / 2\
:sup:`TICK_SHIFT`) / 64 + 2 at the realignment, so the requested epochs
restart once at each change of ``TICK_SHIFT`` and fall when it grows. The
count of outstanding bursts adds each burst whose last beat the controller accepts and
subtracts each returned packet that is passed to the enqueue unit. It has 30
bits and never wraps. The write channel carries at most one burst per cycle,
and a burst comes back before its release, which is less than 2\ :sup:`30`
cycles after its packet's first beat. So fewer than 2\ :sup:`30` bursts are
outstanding at once. The staging-out engine starts a burst at most every seven
cycles, which keeps the count below 2\ :sup:`28`, but the bound of the channel
still holds if the far lists are made faster (design review R38). Only a
controller that returns bursts after their release and holds 2\ :sup:`30` of
them at once could wrap the count.

A core reset leaves no cell in use and no burst outstanding, so the block is
idle from the first cycle after the reset. A ``TIMING`` write that waited
through the reset takes effect (see `Core reset alone`_).

Far rate
--------

A far cell takes four bank accesses: the ingress write, the staging-out read,
the staging-in write and the egress read. Both reads are tied to the bank of
their chain's next cell, and at 4 banks the two chains meet on one bank in one
cycle out of four, when the staging-out read waits. So far traffic alone runs at
about 0.75 cells per cycle, which is just above the 0.735 cells per cycle of
full cells at 400G and below the rate of short packets. The staging run of the
testbench measures it (``far_cells_per_cycle``).

Short far packets are limited by the packet rate instead. The staging-out
engine takes about 7.5 cycles for each packet that it pops from a far list,
whether it stages or diverts it: two dependent descriptor reads of two cycles
each, then the tick and epoch registers. The staging-in engine hands over a
returned one-cell packet about every five cycles, because the next packet's
last cell waits until the links of the one before are written and it has been
handed over. So one-cell far packets run at about 0.12 packets per cycle, far
below the 0.56 packets per cycle of 64-byte frames at 400G. Offered faster,
they wait on the far lists until the descriptor headroom holds the ingress,
which takes about 340 packets, or about 2,500 cycles of popping. Packets then
reach the staging-out engine after their epoch has been requested, are
diverted, and leave late. The ``far_short`` run offers them at 0.56 packets per
cycle and fails. The block accepts 0.124 packets per cycle, and 1,711 of 1,900
packets leave late. With ``+far_gap=88`` (0.12 packets per cycle offered) it
passes. This is an open item (design review R38).

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``clk_line_hi``
     - 1.0625 GHz
     - 941.176 ps
     - The core at 400G
   * - ``clk_line_lo``
     - 644.53125 MHz
     - 1,551.515 ps
     - The core at 100G
   * - ``apb_pclk``
     - 100 MHz
     - 10 ns
     - The APB registers
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - All scan flops in shift mode

Each of the three core clock sources passes a clock gate of its own, and an OR3
combines the gated clocks into the core clock. The rate mux and the test mux
are therefore one stage. The enables of the two line branches come from
synchronizers in their own domains and are cross-coupled, so a branch opens only
after the other branch's enable, synchronized into its domain, is low. No core
clock pulse is narrower than half the 400G period (470.588 ps, checked with sub-picosecond resolution). ``test_mode``
closes both line branches and opens the scan branch. A second mux of two gates
and an OR2 selects ``scan_clk`` for the APB domain in test mode. Unit clock
gates, with their test enable on ``scan_en``, follow the OR3.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Mode
     - Constraints
     - Case analysis
     - Core clock
   * - ``func400``
     - ``constraints/func400.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, low and scan branches 0
     - ``clk_line_hi``
   * - ``func100``
     - ``constraints/func100.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, high and scan branches 0
     - ``clk_line_lo``
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, high and low branches 0
     - ``scan_clk``

The case value of an unused branch is set on its gate's output at the OR input,
because the ASAP7 gate model passes no constant from its enable. Clocks are
created on the four clock ports only, and no clock group is declared
asynchronous. Each crossing and asynchronous input is bounded by a maximum
delay of 0.941 ns that ignores clock latency, with its hold check removed. The
flow reads ``func400`` with ``test_mode`` and ``scan_en`` free and ``scan_clk``
physically exclusive with the line clocks.

Setup uncertainty is 3% of the period (28.2 ps at 400G, 46.5 ps at 100G and
300 ps on the 10 ns clocks) and hold uncertainty is 8 ps. Derates are 5% on
cells and wires and 10% on the macros.

Rate switch
===========

``rate_sel`` selects 400G when 1 and 100G when 0. ``rate_ack`` gives the rate at
which the core runs, and ``rate_peer`` the rate at which the stream and staging
partners run, in the same coding. When the synchronized ``rate_sel`` changes,
``tpb_rate_ctrl`` switches in four steps.

#. It closes the ports. ``stg_rd_ready`` falls within three core cycles of the
   change of ``rate_sel``, and ``s_axis_tready`` a cycle later. No new valid is
   raised.
   A valid that is already high stays high until its transfer. The ports close
   between beats, also inside a packet or burst, and the partner keeps the rest
   until they reopen.
#. Once no beat or request is raised, it changes the select of the clock
   switch, which closes the old branch and then opens the new one.
#. Once the core runs on the new clock, it changes ``rate_ack``, with the ports
   still closed.
#. Once the synchronized ``rate_peer`` equals ``rate_ack``, it reopens the
   ports, within four core cycles of the change of ``rate_peer``.

No transfer can happen while the core clock is stopped or while the partners
run at the other rate. Copies that fall due while the ports are closed leave when
they reopen, in order. Both line clocks must run through the whole switch,
because the new branch opens only after the old gate has closed in its own
domain. ``rate_sel`` must stay stable until ``rate_ack`` equals it. A partner
drives ``rate_peer`` to a rate only once it runs at that rate, and a later change
of ``rate_sel`` waits until ``rate_peer`` has confirmed the switch before it.

Resets
======

``core_rst_n`` resets the core and the clock switch, and ``apb_presetn`` resets
the APB domain. Each is asserted asynchronously at its synchronizer and released
synchronously. All flip-flops outside the clock switch and the reset
synchronizers has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

During a core reset the clock switch holds both line gates closed, so the core
clock stops. Every core-side ready and valid output (``s_axis_tready``,
``m_axis_tvalid``, ``stg_wr_valid``, ``stg_rq_valid`` and ``stg_rd_ready``) is
the AND of its register with the output of the core reset synchronizer, and
falls at once when the reset is asserted, clock or no clock. When
``core_rst_n`` is released, each line branch leaves reset in its own domain and
the switch opens the branch that the synchronized ``rate_sel`` names. The core
reset synchronizer is released only after that branch runs, so the synchronous
resets of the core see clock edges.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - During the reset
     - After it
   * - ``s_axis_tready``
     - Low from the assertion. The beats already accepted of a packet are
       lost.
     - Stays low until the sweep and the configuration reload have ended, the
       scheduler runs on the reloaded ``TICK_SHIFT`` (up to four more core
       cycles when it is not 2) and the synchronized ``rate_peer`` equals
       ``rate_ack``. The next accepted beat is taken
       as a first beat.
   * - ``s_axis_time``
     - Not valid
     - Counts from 0
   * - ``m_axis_tvalid``
     - Low from the assertion. A copy being sent is cut without ``tlast``.
     - Nothing held before the reset is sent
   * - ``stg_wr_valid``
     - Low from the assertion. A burst may be cut without ``stg_wr_last``.
     - Nothing held before the reset is written
   * - ``stg_rq_valid``
     - Low from the assertion. An unaccepted request is withdrawn.
     - Requests follow the new time base, from epoch 2 and one epoch at a
       time, each once
   * - ``stg_rd_ready``
     - Low from the assertion. A returned burst may be cut.
     - Opens with the other ports
   * - ``rate_ack``
     - Not valid
     - Gives the running rate before any port opens
   * - Other stream and channel outputs
     - Not valid
     - Valid only with their valid
   * - Stream and channel inputs
     - Ignored
     - Taken only while their ready is high
   * - Scan pins
     - Not affected
     - Not affected
   * - APB
     - Reads of ``ID``, ``CTRL``, ``TIMING`` and ``STATUS`` answer at once,
       with ``STATUS`` bit 3 set. Every other access waits.
     - Counters read 0. The core reloads its configuration from the APB
       registers. An access that waited is served, and a ``CTRL`` or
       ``TIMING`` write takes effect, because the block is idle.

APB reset alone
---------------

While ``apb_presetn`` is low, no APB access is served and the core ignores the
crossing. The core keeps its configuration, its counters and its traffic, and
every port outside the APB goes on as before. After
the reset the APB registers reload from the core's copy, and an access that
arrives before the reload has ended waits. If the two resets overlap, the
configuration returns to its reset values, and a write made after the APB reset
has ended takes effect once the core runs.

In test mode the reset synchronizers are held inactive.

Floorplan
=========

Outline
-------

The macros take 27,072 um\ :sup:`2`: eight data macros of 33.25 x 84 um, four
link macros of 8.36 x 42 um, four descriptor macros of 16.72 x 42 um, the
calendar of 8.36 x 33.6 um and the reference-count macro of 8.36 x 28 um. The
synthesized netlist of the frozen RTL has about 101,700 cells, a fifth of them
scan flops, which take |cell_area| um\ :sup:`2`.

The outline is fixed at RTL freeze, and every later synthesis keeps it. The
die is 301.056 x 294.300 um, and the core lies 2.16 um inside it, from
(2.160, 2.160) to (298.890, 292.140) um, which is |core_area| um\ :sup:`2`.
The die width is 49 periods of the 6.144 um lane stripes, so the reserved
stripes sit alike at both edges, and the core's east edge falls on the last
whole site. The core height is a whole number of 0.27 um rows (1,074), sized at
RTL freeze for 48% utilization. The
aspect is 1.023, within the limit of 1 to 1.3. With |cell_area| um\ :sup:`2`
of cells the starting utilization is 47.9%. The RTL revisions after 72bbf7d
(see `RTL freeze`_) take 18,785 um\ :sup:`2` at c247615, which starts at
53.3%, outside the 0.5 points that the floorplan check allows.

Placement
---------

The eight data macros form an array in the middle, four bank columns of two.
The low macros form the lower row in R0 and the high macros the upper row in MX,
so the address and control pins of both meet on the array's center line. All
macro pins face west, and each bank column has a channel at least 14 um
wide on its west side for its write register, read select and hold buffers. The
array is 168 um tall and 189 um wide without the link macros.

The four link macros and the arbiter are placed on the center line between bank
columns 1 and 2, which keeps the loop from a link macro through the arbiter to a
bank's address pins under 200 um of wire. The ingress band lies along the west
edge and the egress band along the east edge. The staging engines lie in a band
along the north edge, with one staging-in register set above each bank channel.
The descriptor, calendar and reference-count macros stand in a row along the
south edge, with the scheduler, enqueue unit and APB block above them. The clock
switch is placed just inside the clock pins in the middle of the south edge, and
the clock trunk runs north from it to the center of the array.

Routing
-------

Signals use M1 to M7, and M8 and M9 carry only power. A third of the M7 tracks
(32 tracks in every 96, a period of 6.144 um) is kept free by routing blockages
for the chip's SerDes lane buses, and no power via stack uses those stripes.

The ingress write bus and the egress and staging-out read chains run east and
west on M6 over the macro rows, sliced by bit to the macros' pin heights. Each
row carries 256 bits of each, 768 wires against the 1,312 M6 tracks of an 84 um
row (59%). The staging-out chain turns north in the east band. Only the
staging-in bus runs north and south, down each bank column. Over a 33.25 um
column that is 512 wires against 692 M5 tracks and the 346 free M7 tracks of the
519 there (49%).

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Pins
     - Layers
     - Interfaces
   * - West
     - 647
     - M4, M6
     - Ingress stream
   * - East
     - 579
     - M4, M6
     - Egress stream
   * - North
     - 1,212
     - M5
     - Staging channels
   * - South
     - 128
     - M5
     - APB, clocks, reset, rate and scan

Timing budgets
==============

Critical paths
--------------

The four paths below limit the 400G period at SS (941 ps). The macro
clock-to-data and the 55 ps setup at a macro include the 10% derate, and 20 ps
is allowed for local skew. At 100G each path gains
592 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 55 10 10

   * - Path
     - Parts (ps)
     - Total
     - Slack
   * - Cell chain, link macro to bank address
     - 240 macro, 150 arbiter and select, 100 wire, 55 setup, 28 uncertainty,
       20 skew
     - 593
     - 348
   * - Descriptor walk, descriptor to descriptor address
     - 240 macro, 100 next-pointer select and forwarding, 50 wire, 55 setup,
       28 uncertainty, 20 skew
     - 493
     - 448
   * - Reference count, read to masked write
     - 240 macro, 90 nibble select and forwarding, 60 decrement and compare,
       30 wire, 55 setup, 28 uncertainty, 20 skew
     - 523
     - 418
   * - Bank read to egress register
     - 240 macro, 80 four-stage OR, 125 wire, 15 register setup,
       28 uncertainty, 20 skew
     - 508
     - 433

The macros' clock pins are tapped about 40 ps ahead of the registers that feed
them, which costs the register-to-macro paths 40 ps.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin, because the chip's partners are clocked from a balanced tree
of their own. The SDC gives each port delay a reference pin for this, so the
insertion delay cancels and each path keeps its share of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - External
     - Inputs, pin to register
     - Outputs, register to pin
   * - Ingress (45%)
     - 424 ps
     - 518 ps
     - 518 ps
   * - Egress (40%)
     - 376 ps
     - 565 ps
     - 565 ps
   * - Staging (50%)
     - 471 ps
     - 471 ps
     - 471 ps

Each share still loses the setup uncertainty (28 ps) and the skew of the port
register from the mean (at most 30 ps on ASAP7 by sign-off's clock rule). At 100G
each share grows by 287 ps or more.

Hold
----

Hold at a macro input needs 55 ps (the 50 ps hold time with the 10% derate)
plus 8 ps of uncertainty at all corners. At FF a scan flop gives 25 to 40 ps from clock to
data, and the 40 ps clock lead of the macros shrinks to about 22 ps, which
leaves 1 to 16 ps short. One or two ``HB1xp67`` cells (about 15 ps each at FF)
close it on each of the about 2,700 register-driven macro inputs. That is about
4,000 cells in the bank channels, counted in the 50,000, and the ``HB*`` cells
are not excluded from the flow.

The minimum port delays are 0 from the mean clock arrival, so an input
register needs its hold time, its own lead on the mean arrival and 8 ps of
uncertainty from the pin-to-register path. That is met by the input buffer and
wire on most ports, and hold repair adds delay cells where it is not.

Insertion delay
---------------

Insertion delay is counted at SS from the clock pin to a register's clock pin,
through both muxes of the clock switch, and must stay within 350 ps after
routing with 80 ps of skew between registers. The budget below holds each
stage to what a stage of its kind takes with a sharp input slew, and keeps
60 ps for the difference between the placement estimate and the routed,
extracted wires, which R20 measured at up to 105 ps on the tree builder's tree.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Stage
     - Budget (ps)
     - R23's tree T4, latest register (ps)
     - R31, latest register (ps)
   * - Port buffer, branch gate and OR3
     - 75
     - 75
     - 71.8
   * - Trunk to the tree's root
     - 30
     - 58
     - 82.0
   * - Tree, root to leaf
     - 120
     - 215
     - 260.7
   * - Unit gate clone
     - 45
     - 99
     - 48.5
   * - Total on the global route's parasitics
     - 270
     - 448
     - 462.9
   * - Derate (5%) and routed wires
     - 75
     - not measured
     - not measured
   * - Total, against 350 allowed
     - 345
     -
     -

The measured columns are the latest register on the global route's
parasitics (``make groute-tree``, the report ``groute_tree_tree_groute.txt``)
of R23's trial tree T4 and of R31's tree, the tree that the flow now builds
(runs/r31_full_pass.rst; the clone's row there counts its wire to the
register). Neither meets the budget. R23's root net spanned 270 um with
57 fF, so the first level took 72 ps, and behind a leaf net of 23 sinks the
unit gate clone's input slew doubled its delay. In R31 the root net spans
277.5 um with 57 fF and its first level took 68.7 ps, but 81.7 and 103.5 ps
on other global routes of the same placement (trials R32 and R33), and
from the third level down the latest branch drives 42 to 107 um of wire a
level where the earliest drives 7 to 19 um; upsizing those drivers gained
under 6 ps a level (R33), since the wires' resistance sets their delay.
R23 records the trial trees and their figures.
The shared tree after the OR3 carries both line
clocks, so it must meet hold at both periods.

Clock tree
----------

The clock hooks of the flow (``flow/scripts/clock_tree.tcl``,
``clock_core_tree.tcl`` and ``clock_finish.tcl``) build the core clock in this
order:

#. The three branch gates and the OR3, and the APB domain's two gates and OR2,
   are placed in one row 2 um inside the core, just north of the four clock
   pins in the middle of the south edge.
#. Each unit clock gate is cloned, and its registers are split by halving
   their spread until no group has more than 16 registers or a half-perimeter
   over 20 um. Each clone (``ICGx4``, SLVT) takes the gate's clock, enable and
   test enable, stands at the middle of its group and drives it without a
   buffer. The enable and test enable nets that the clones fan out get a
   buffer tree built the same way.
#. A trunk of ``BUFx16f`` SLVT buffers, one every 45 um at most, runs from the
   OR3 to the mean position of the core clock's sinks. The trunk nets carry a
   rule of double spacing at the layers' own width: the kit's deck bars
   widths that are even multiples of the minimum and bends in M4 and M5, and
   R25's double-width rule broke both.
#. The core tree below the trunk is built by the hook, not by the tree
   builder. The sinks, registers and unit gate clones alike, are cut into four
   equal groups by halving along the longer side, and each group again into
   four, three more times, and then in two, so every sink passes five buffers
   and each leaf drives about 23 sinks. Each buffer stands at the middle of
   what it drives, moved off any macro, and the first two levels carry the
   trunk's spacing rule. The tree builder's binary tree had put nine buffers
   between the trunk and a register, 290 ps of the 449 ps of R23's trial tree
   T0. A tree that clocked the clones a level earlier than the registers, to
   make up for their own delay, cost their enables 100 ps of setup (R23).
#. The tree builder grows only the APB clock's tree. Clock nets are routed on
   M4 to M7.
#. The macros' clock pins are taken off the core clock before the tree is
   built. Afterwards each macro gets a ``BUFx8`` clock buffer of its own,
   fed from the tree net whose arrival lies about 40 ps ahead of the
   registers' mean, and the choice is corrected once by measurement (design
   review R13, R26).
#. Timing is read again with the built tree (the port budgets follow its mean
   arrival), setup is repaired, and hold is repaired with a 10 ps margin, with
   the ``HB*`` delay cells and SLVT cells free.

A unit clock gate is clocked ahead of its registers, so its enable has less
time than a register's input. An enable is therefore formed from registers
where the function allows it, as for the staging-in beat entries, which load
at the write pointer whenever the port is ready. The staging-out beats wait in
a ring of three entries, and the write channel shows the entry at the read
pointer through a select, so ``stg_wr_ready`` moves only the pointer and the
flags (design review R28).

The burst's descriptor and epoch reach the channel the same way. The two burst
entries form a ring whose head entry never loads while it holds a burst, and
``stg_wr_desc`` and ``stg_wr_epoch`` select the head entry through a registered
copy of the head pointer, which moves when the last beat is accepted. So
``stg_wr_ready`` reaches only flop D pins in the staging-out engine, and no gate
enable. The channel first had a gated copy of the head burst, loaded at each
burst's end, which put the ready in front of the gate's enable. That gate's
clones missed setup by 15.8 ps after R20's tree (design review R30).

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Load
     - Power (mW)
   * - Eight ``fakeram7_256x256`` at 8 mW
     - 64
   * - Ten other macros at 3 mW
     - 30
   * - Logic (estimate)
     - 50
   * - Total
     - 144

Over |core_area| um\ :sup:`2` this is about 1.7 W/mm\ :sup:`2` and 206 mA at
0.7 V. Each rail may drop 3% of 0.7 V, which is 21 mV, measured from the
bumps. The block takes the whole 3%, because the chip feeds the pads straight
from the bumps above them and adds no on-die drop.

The grid is the M1 and M2 rails, a pair of M5 straps in the middle of every
free M7 span, and M8 and M9 straps 2 um wide at a pitch of 12.288 um for each
net, with each M9 strap centered in a free span and via stacks between them.
Each stack from M5 to M8 has six rows of cuts at most, because its M6 pad
spans its cut array and the kit's deck allows M6 no more than 640 nm across
its direction (M6.W.2); a stack over the whole 2 um strap broke that rule
537 times in R25's checked windows. Each macro has a grid of its own down to its M4 supply pins. A macro narrower
than two lane periods (the link memories, the calendar and the reference-count
memory, 8.36 um wide) gets an M5 strap of each net every 1.024 um, because its
current otherwise runs along its thin M4 pins to a single pair of straps. Via
stacks above M5 stay out of the lane stripes.

You feed the block at one VDD and one VSS bump every 50 um, each under a 16 um
pad on M9. The VSS pad sits 18.432 um (three lane periods) east of the VDD pad,
so that each pad covers its own net's straps in the same way and both rails
have the same number of feed points (288 each, every 2 um along each own strap
under a pad). The two pads of a cell stand on a diagonal, 18.432 um apart in y
as well, which turns from column to column: in even columns the VDD pad is the
southern one, in odd columns the VSS pad, so that each rail has a pad near the
south macro row every 100 um (design review R50). ``make bumps`` writes the list (scripts/bumps/bumps.csv)
and the sign-off configuration's power sources from the floorplan database.
The drop is judged by the sign-off's ir check alone.

Protocol models
===============

Two Murphi models check the buffer protocol at the smallest size at which
requests collide. ``make model`` runs both, each within five minutes, and
``make model-faults`` runs eighteen broken copies, each of which must stop on
its own error.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - Size and checks
     - Left out
   * - ``model/buffer.m``
     - 3 cells, 2 packets of 1 or 2 beats and 1 or 2 copies, epochs from S-1
       to S+4. Every cell has one owner (free list, packet being written,
       stored packet, burst in flight), every beat carries its packet's data,
       the reference count equals the copies already sent, no packet is lost
       or sent twice, requests are accepted in order, an unexpected message is
       an error, and every state can drain.
     - Banks and the arbiter, cycle timing, reference-count forwarding,
       ``DUP_GAP``, drops, resets, the rate switch, the later-epochs list.
   * - ``model/pipeline.m``
     - 3 slots, 6 descriptors on 2 macros, a two-entry write buffer, a
       two-entry due queue, packets of one copy from the ingress up to one
       tick ahead, and ticks that may end in any cycle, cycle by cycle. A lag
       of 3 on the 3 slots stands for a slot in service a whole wheel behind
       the tick. The six packet stages before the issue stage are a count of
       admitted packets. The issue stage takes two descriptors a copy and
       binds it to a slot: a copy whose tick has begun by the write tick (the
       tick three cycles on) to the write tick's slot, or to the slot before the
       slot in service when the write tick is a whole wheel ahead, and every
       other copy to its own tick's slot. Each issue also draws the tick ends
       of the next two cycles and keeps them for those cycles, as the RTL
       predicts the write tick from its fixed tick schedule. A write that the buffer holds
       back comes in a later tick. A bound copy holds its slot's close and a
       jump over its slot while it is in the lookup or write stage. The lookup
       stage reads the tail flops with the write stage's tail forwarded, and
       the write stage writes the descriptor and the tail flops. A close may
       jump one empty slot, onto the slot of the next cycle's tick at the
       latest.
       The walk has its read in flight, the tail match on the read word, the
       head read at the close, the due-queue credit and no read request at
       rest. The staging-out engine raises a descriptor read on one macro in
       any cycle and holds it until port 2 grants it, which it does unless
       port 1 reads that macro. The write buffer merges writes to one
       descriptor, drains per macro into a macro that neither port reads, and
       forwards to the walk. The calendar clears a closed slot a cycle late,
       and keeps the next slot's non-empty bit and the entry of the slot in
       service in registers. Admission follows the headroom rule with the
       RTL's register timing, at a promise of 3. Every descriptor is free,
       being returned, held by a stage or on exactly one list, the walk stays
       in its slot, no descriptor is freed twice or read after its free, the
       free descriptors cover every promise, the headroom never exceeds the
       free descriptors less the promises, the calendar's registers follow the
       calendar, every write appends behind the last copy of its slot, no copy
       is bound to a slot that has closed or been jumped, no copy is bound
       past its own tick and the write tick, the slot in service never passes
       the tick of the next cycle, there is no deadlock and every list can
       drain. It explores 1,119,256 states in 279 s on a machine that was
       also running a layout (about 8 cores busy).
     - The egress, cells, far lists, diversion and the merge write (so the
       far part of the promise and its return by the staging-out engine,
       which the ``staging_stall`` run covers instead), the staging-out
       read's data and its second macro, jumps and lookahead steps of more
       than one slot and a jump across the whole wheel, time running more than
       a wheel ahead of the slot in service, discards (which bind as late
       copies do), ``TICK_SHIFT`` changes (taken only while the block is
       idle), the free-list search delay, the late count, cut packets,
       throughput, and the one-cycle step of each packet stage (a packet can
       reach the issue stage in the cycle after it is admitted). To keep the
       run within five minutes, packets of two copies (and with them
       ``DUP_GAP``) and copies two ticks ahead are left out (with them it
       passes in 266 s), and the staging-in engine's hand-offs are switched
       off. The broken copies of the staging-in rules switch the hand-offs on,
       and the one of the next-slot bit's append takes copies two ticks ahead,
       so those rules are shown to fail when broken but are not checked whole.

The models settled these rules, which the sections above state:

* A far packet counts as an open burst of its epoch from the cycle in which
  the staging-out engine takes it off its far list until the controller accepts
  its last beat. Counting from the first beat loses the packet when the service
  epoch moves in between.
* The staging-out engine diverts a packet whose epoch is at most S+2 from the
  cycle in which that epoch's request falls due, not from the cycle in which it
  is raised, so a stream of bursts cannot hold the request off.
* Each far cell is freed when the controller accepts its beat. This is safe
  because no request for the epoch is raised while the burst is open.
* A copy holds the close of its slot while it is in the lookup or write stage.
  Without the write stage's term (``pipeline_close_during_append``) or the
  lookup stage's term (``pipeline_close_during_lookup``), a copy is appended
  to a slot that has just closed. At the model's size both faults are reached
  through a copy bound to the slot before the slot in service, which comes
  into service after one or two closes. A copy whose write does not stall is
  bound at or ahead of the live tick, so it holds no close below the whole
  wheel.
* A late copy must be bound by the tick of its write or later. Bound by the
  tick of one or two cycles before its issue, it is bound to the slot in
  service in the cycle in which that slot closes
  (``pipeline_late_bind_registered``, ``pipeline_late_bind_stale``). The
  write tick must not count a tick end after the third cycle from the issue
  (``pipeline_write_tick_ahead``), and the whole-wheel test must be made on
  the write tick (``pipeline_write_tick_live``); without it, the copy lands
  on the slot in service as it closes (``pipeline_late_bind_wheel``).
* A jump must not pass a slot that a copy in the lookup or write stage is
  bound to (``pipeline_jump_past_copy``), nor land past the slot of the next
  cycle's tick (``pipeline_jump_ahead_of_tick``), where a copy issued in the
  cycle can still be bound to the slot that it passes. The issue stage holds neither the
  close nor a jump.
* A walk at rest on the live tail requests no descriptor read, and the
  staging-out read yields only to a read that port 1 makes. With both rules
  broken, a staging-out read on the tail's macro waits for good, keeps the
  write buffer from draining into that macro, and the list never drains
  (``pipeline_resting_read``, a deadlock in 27 cycles). The loop needs a due
  queue of two, so that the walk can request with a read in flight.
* The lookup stage takes the tail from the write stage when both hold copies
  for one slot. Without this, the second copy is linked behind a stale tail,
  out of order (``pipeline_lookup_forward``).
* The issue stage never waits for descriptors while the free descriptors cover
  every promise. The ingress sees a staging-in promise a cycle late, so its
  test adds that promise, and without it the promises outrun the free
  descriptors (``pipeline_promise_late``). The staging-in engine tests a
  registered flag, so its room must cover an ingress admission as well as its
  own packet, and room for its own packet alone fails
  (``pipeline_stage_in_room``). Its hand-offs are never in consecutive cycles.
  Returns reach the headroom a cycle after the free list, which only holds an
  admission back. The fixed reserve that the RTL had before, room for two full
  promises among the free descriptors, fails at the model's size (6 free) as
  well (``pipeline_descriptor_room``), as its 62 did at full size (design
  review R23).
* The issue stage does not hold the close, so a shortage of descriptors can
  delay appends but not deadlock the block.
* The calendar clears a closed slot a cycle late, and every lookup of a
  non-empty bit masks a clear that is still pending. The registered next-slot
  bit (design review R29) must take an append to the next slot in the same
  cycle (``pipeline_next_bit_append``) and must see the pending clear of the
  slot after it (``pipeline_next_bit_clear``).
* The write buffer merges a write into the entry of the same descriptor and
  drains, into every macro that no read uses, the lowest entry of that macro.
  So two writes to one reused descriptor are never in the buffer at once.
* Two writers, each holding part of a packet, cannot deadlock while the store
  holds at least 2 x (255) + 1 cells, which 1,024 cells meet.

RTL freeze
==========

The RTL is frozen at commit c247615. It holds the first freeze at e82a413, the
two changes merged at adfb186 (the staging-out ring of design review R28 on top
of the registered next-slot bit of R29), three fixes of the register block
(R44 to R46) frozen at 72bbf7d, and the revisions after 72bbf7d, after
81e6770, after 5887ec6, after 16f0395 and after 3728160 listed below. The
first full pass to GDS (run R20 in ``runs/``) is built from e82a413, the
passes R25 to R34 from 72bbf7d, R40 from 81e6770, R41 from 5887ec6, R42 from
16f0395, R43 from 3728160 and R45 from c247615. From the freeze on, a
change to ``rtl/`` needs a reason from a report, a review row or a failing
test, and its commit message names that reason. The bench, coverage and
mutants in CI keep running on every commit.

.. list-table:: Changes to the RTL since e82a413
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - 64d0ec4
     - The staging-out engine shows the head burst's descriptor and epoch on
       the write channel through a select on a registered copy of the head
       pointer. The gated copy of the head burst and its clock gate are
       removed, and the ports are unchanged on every beat.
     - Design review R30. After R20's clock tree, setup missed by 15.8 ps at
       the clones of the staging-out channel gate, whose enable followed
       ``stg_wr_ready`` through seven cells.
   * - 1f9f31c
     - A packet is admitted only while the descriptor headroom covers its
       promise (`Descriptor headroom`_). ``DESC_RESERVE`` is removed, and the
       headroom reads as ``DESC_ROOM``.
     - Design review R23 and R34. The reserve of 62 free descriptors no
       longer covered every packet between admission and the issue stage
       (572 would be needed). In the ``descriptor_wait`` run a packet
       accepted 338 cycles before its release waited behind an issue stage
       with no descriptors and left 1,347 cycles late.
   * - b76bc49
     - The count of outstanding bursts in the staging-out engine has 30 bits
       instead of 16 (`Near horizon and TICK_SHIFT`_).
     - Design review R44. The 16-bit count wrapped at 65,536 bursts, and with
       no cell in use ``STATUS`` bit 0 then read 1 and a ``TIMING`` write
       was taken with every burst outstanding.
   * - 2f2e361
     - The core's idle flag resets to 1 instead of 0.
     - Design review R45. A ``TIMING`` write raised as a core reset began was
       taken in the first cycle after the reset, while the flag still held
       its reset value, and completed with ``apb_pslverr``. A ``CTRL`` write
       in the same place took effect.
   * - 72bbf7d
     - The APB decoder uses address bits 11:2 alone and ignores bits 1:0 on
       every access.
     - Design review R46. With bits 1:0 not 0, reads of ``ID``, ``CTRL``,
       ``TIMING`` and ``STATUS`` returned data with ``apb_pslverr``, writes to
       ``CTRL`` and ``TIMING`` took effect, reads of ``NOW`` and the free
       counts succeeded and counter accesses were refused.

The revision after 72bbf7d mends the defects that tests at the block's ports
found (design review R52 to R57, R60, R61 and R69) and closes the timing that
its first placements missed (runs R36 to R39), and is laid out once, from
81e6770.

.. list-table:: Changes to the RTL from 72bbf7d to 81e6770
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - 700f0a9, f180762, ded427b
     - Every copy is bound to a slot at its issue, a copy whose tick has
       begun by the write tick to that tick's slot, and the slot in service
       closes without waiting for late copies. The first two commits bound
       such copies at their write with a one-cycle hold, which ded427b
       removed.
     - Design review R54 and R60, ``release`` run.
   * - aa4426d, c6811cc, 7acc1bc
     - The lookahead steps over empty groups of eight slots, and each
       close leads to the next non-empty slot up to eight on or to the
       first non-empty slot of the next non-empty group.
     - Design review R55, ``release`` run catch-up phases.
   * - c92d889
     - A walk at rest on the live tail requests no descriptor read.
     - Design review R52, ``descriptor_wait`` run.
   * - 6808916
     - After a core reset the ports open only once the scheduler runs on
       the reloaded ``TICK_SHIFT``, and the first request is epoch 2.
     - Design review R57, ``core_reset`` run.
   * - 6953577
     - The ingress moves a release between 2\ :sup:`30` and 2\ :sup:`31`
       cycles behind the first beat 2\ :sup:`29` cycles later.
     - Design review R56, ``limits`` run.
   * - 54a3c5b
     - Copies bound to the late slot are left out of the scheduler's issue
       and commit inputs.
     - Placement of e78a1f9: setup at SS -140.9 ps from the late slot's
       select into the lookahead. The late copies into crossed slots of the
       ``copies`` run pass with it.
   * - 54f3eb0 to 1d4a98e
     - The enqueue unit's ring and early stages load from sums and compares
       formed before the late selects, with the same outputs in every cycle.
     - Run R38: setup at SS -89.6 ps after placement in the ring's loads.
   * - 3e7d1dc, b89f174, e4f3ef4, 47d7930, 3f3db62
     - The search past empty groups runs on absolute group numbers from
       registers, the long step's bound is loaded a cycle ahead, and the
       crossing step's results are formed from registers, with the same
       behaviour.
     - Runs R36 and R38: setup at SS -138.0 and -100.0 ps after placement
       in the long step and its bound (R39: met).
   * - c4a3e45, a8bd11c
     - Packets due 128 cycles or more on wait in a ring of eight, and a
       packet due before every waiting copy is issued ahead of them.
     - Design review R53, ``copies`` run.
   * - 6aa5d99
     - The staging-out read is granted every descriptor macro that the walk
       does not read, and a buffered write drains into every macro that
       neither port reads.
     - Design review R52, ``descriptor_wait`` run.
   * - 42f218d
     - A ``TIMING`` write waits 6 cycles with the intake closed and keeps it
       closed until the scheduler runs on the written ``TICK_SHIFT``, which
       the enqueue unit now takes from the scheduler.
     - Design review R69, ``tick_shift`` run.

The revision after 81e6770 mends the defects that tests at the block's ports
found on it (design review R60 and R70 to R72), each with a bench phase that
failed on 81e6770, and is laid out from 5887ec6 (R41). The pipeline model
follows its write tick and jump rules.

.. list-table:: Changes to the RTL from 81e6770 to 5887ec6
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - ea81d80
     - The descriptor cache is refilled in macro order, from a first macro
       that steps every 16 pushes.
     - Design review R60, ``tick_shift`` run, late one-cell packets at one a
       cycle (0.97 to 0.99 before).
   * - 6e51ff1, 5887ec6
     - Every near packet waits in a store of 32 ordered by the tick of its
       next copy, the earliest copy issues, and each packet holds one of 32
       places from its first beat to its last issued copy.
     - Design review R70, ``copies`` run.
   * - f9729a1, 4d8ee2d, e4e2b2a
     - The lead, the chain and the lookahead's step reach the slot of the
       next cycle's tick, across a group boundary.
     - Design review R71, ``release`` run.
   * - 7a9df65
     - The write tick is the tick three cycles after the issue.
     - Design review R72, ``release`` run.

The pipeline model was brought up to the new RTL in the same merge (see
`Protocol models`_), and the ``descriptor_wait`` run joined the bench's runs
once it passed. On adfb186 all twelve runs pass. The rates in and out
are 1.0000 cells per cycle and the far rate is 0.7543, as on e82a413, and each
time the bench finds the block idle, ``DESC_ROOM`` reads 1,019, equal to
``FREE_DESC``.

A check of the descriptor headroom and the staging write channel (design
review R37 to R43) changed no RTL, and the freeze stayed at adfb186. The far-list
merge, the staging-in flag and the write channel already behave as the
sections above now state, and the ``staging_stall`` run gained a phase that
holds the write channel while the far lists merge. The packet rate of short far
packets (`Far rate`_) is below line rate, and the ``far_short`` run that shows
it stays out of the sign-off runs until a change to the far lists is decided.

Each of the three register fixes (design review R44 to R46) came with a bench
check that failed on adfb186. The ``core_reset`` run read ``STATUS`` as 0x3
with 65,536 bursts outstanding and no cell in use, and its refused ``TIMING``
write was taken. The ``TIMING`` write that it raises with the reset at 100G
completed with ``apb_pslverr``. The ``apb`` run got ``apb_pslverr`` on reads
of ``ID`` at 0x003 and ``PKTS_IN`` at 0x021. On 72bbf7d all twelve runs pass
with the rates and latency above. The runs take 11.7 s of simulation, 8.6 s of
it in the ``core_reset`` run, which stages the 65,536 packets in 466,000
cycles. Coverage reaches 99.7% of lines and 99.3% of branches, and the benches
catch 29 of 30 mutants and 17 of 20 in control logic, with the same four
survivors as on adfb186. The count adds 14 flip-flops, and its adder and the
zero test behind ``STATUS`` bit 0 grow from 16 to 30 bits, on paths between
registers that no critical path shares. The other two fixes change a reset
value and remove the alignment test from the decoder.

The revision after 5887ec6 changes no behaviour, at the ports or inside the
units (design review R73). R41's placement of 5887ec6 read -369.2 ps of setup
at SS on 3,198 endpoints before its repair and -75.3 ps after it, with
-99.9 ns in all, on paths that the store of waiting packets and the
lookahead's new step had lengthened. Each term below is registered a cycle
ahead or formed from registers, and an assertion beside it checks in every
cycle after reset that it equals the term that it replaces. Every bench run
evaluates these assertions.

.. list-table:: Changes to the RTL from 5887ec6 to 16f0395
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - 16f0395
     - The enqueue unit registers the near flag and the write-tick flags of
       the tick stage's packet and of the rest's next copy a cycle ahead,
       from each tick that the stages may load, against the service epoch
       and the scheduler's next write tick. The stage moves only pick one.
     - R41's placement: the 26-bit near compare and the 31-bit write-tick
       compares fed the store's 1,440 entry flops (-323 ps).
   * - 16f0395
     - The enqueue unit keeps the groups of the near copies in its lookup and
       write stages decoded in flops. The calendar finds the pending slots
       in the lookahead's two groups and the group summary through the
       lookahead's group select. The flag of a copy waiting to issue has a
       flop of its own.
     - R41's placement: the write stage's flag fanned out through the
       calendar's view into the lookahead's step (-367 ps).
   * - 16f0395
     - The scheduler tests whether its scan reaches the issue's group by
       masking the stops with a range formed from registers, and it sums the
       write tick with and without a realignment before the realignment
       picks one.
     - A global placement of the first two changes: the scan's prefix and
       the realignment's adder led the scheduler's and the write-tick flags'
       paths.

The revision after 16f0395 mends the defects that tests at the block's ports
found on it (design review R74 to R77), each with a bench phase that failed on
16f0395, and is laid out once, from 3728160 (R43). The pipeline model was not
brought up to it: its packet stages still count the skid register, and it
has no store or queue.

.. list-table:: Changes to the RTL from 16f0395 to 3728160
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - 0ed1a34, f60c63e
     - A close leads from an empty slot after the slot in service, and a
       copy waiting to issue cancels a chain only when the chain enters that
       copy's group.
     - Design review R77, ``release`` run.
   * - 80a6e98
     - An ingress packet passes a returned or diverted packet that waits for
       a place, and the input select follows the packet taken.
     - Design review R74, ``staging`` run.
   * - edd3a73
     - The far lists' merge write waits for an empty write stage, with the
       issue stage held from the cycle in which the merge is armed.
     - Design review R76, ``staging`` run.
   * - 6b3b6af, 3728160
     - Late, far and discarded packets wait in a queue of 32 in arrival
       order, whose front goes ahead of near packets not due within 16
       cycles of the write tick. The packet stages no longer stall, so the
       skid register is gone. A late rest from the queue moves aside for a
       near packet due soon. The queue front's near and write-tick flags are
       registered a cycle ahead, with an assertion beside each.
     - Design review R75, ``copies`` run and ``far_backlog`` run.

.. list-table:: Changes to the RTL from 3728160 to c247615
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Change
     - Reason
   * - a473d25, 11d128f
     - A copy waiting to issue cancels a chain or a lead only when its slot
       lies strictly between the lookahead and the slot whose head the close
       reads. Each test is formed from registers and the calendar's flops,
       beside the scan, and an assertion checks that no close leads past the
       slot of a copy waiting to issue.
     - Design review R79, ``release`` run.
   * - 705c1b4
     - A group's first non-empty slot, which a lead beyond the chain takes,
       counts the slots of the copies in the lookup and write stages.
     - Design review R79, ``release`` run.
   * - c247615
     - A packet from the queue does not issue while a far packet is in the
       lookup stage, and while it waits in the issue stage for that, for a
       far packet's second write or for the far lists' shift, it moves to
       the hold register for a near packet due soon.
     - Design review R78, ``copies`` run.
