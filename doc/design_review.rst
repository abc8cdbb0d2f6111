========================
Tigress-PB design review
========================

Each row is a case, worked step by step through the plan or the design, that
showed a fault or was thought to. Rows that begin with "Found" were found by the
protocol models, the flow or sign-off during design work, and the others come
from reviews. Rows R1 to R14 and M1 to M12 come from the review of the plan
before design work began, and R15 and R16 from a second check of the revised
plan. Rows R32 to R35 come from a check of the staging and descriptor limits,
each case run as a directed testbench phase on the RTL of the first freeze
(e82a413). The RTL revision frozen at adfb186 fixes R23, R30 and R34
(specification, RTL freeze), and rows R37 to R43 come from a check of the
descriptor headroom and the staging write channel of that revision, each case
read against the RTL and run where it matters. Rows R44 to R46 come from a
reading of the register block against the interface and the specification,
and each case is a bench check that failed on adfb186. Rows R52 to R58 come
from tests at the block's ports judged against the requirements and the
specification, each now a bench phase that failed on 72bbf7d, and rows R59 to
R69 from a review of the rules changed for them, worked through the
requirements and the plan alone. Rows R70 to R72 come from tests at the
block's ports on the revision frozen at 81e6770, each now a bench phase that
failed on it, and row R73 from R41's placement. Each fix is part of the
specification, and the last column names the testbench run, Murphi model,
script or sign-off check that covers it. Testbench runs are given by their
names.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - At ``TICK_SHIFT`` 3, packet A (release 1007) is appended to tick 125
       ahead of packet B (release 1001). B waits behind A and leaves at
       1008 + L, seven cycles late, so the latency depends on arrival order.
       With a 128-cycle tick the error would reach 127 cycles.
     - Serious
     - Release is resolved to one tick. A release time rounds up to a tick
       boundary, and all descriptors of a slot fall due in the first cycle
       of its tick.
     - ``release`` run with two packets in one tick in reverse release order,
       with the ``release_cycles`` and ``release_jitter_cycles`` goals
   * - R2
     - With a 16-cycle tick the scheduler takes slot 40 at cycle 637, and a
       packet due at 640 completes at 638. It either starts a new list that
       waits a whole turn of 4,096 cycles, or the walk stops at the old tail
       and the packet's cells are never freed.
     - Serious
     - Slot tails are flip-flops, the slot in service stays open and its
       walk follows the live tail, and a slot closes only when no append to
       it is in the enqueue pipeline.
     - ``model/pipeline.m``, and the ``release`` and ``tick_shift`` runs with
       releases from now to now + 3 ticks at every ``TICK_SHIFT``
   * - R3
     - The four beats of a burst of epoch E are accepted in cycles q-2 to
       q+1, and the request for E in cycle q. The controller does not return
       the burst, the block has freed its cells, and the packet is lost.
     - Serious
     - The request for E is raised only when no burst of E is open, no burst
       of E is opened after it, "before" means an earlier cycle, and a staged
       cell is freed only once the controller has accepted its beat.
     - ``model/buffer.m``, and the ``staging`` run whose controller accepts
       the request at every offset of an open burst
   * - R4
     - One-cell packets arrive every cycle at ``TICK_SHIFT`` 0 with a
       100-cycle delay. Each cycle needs a tail read and a head read on the
       single calendar read port, and descriptor appends and walk reads
       collide one cycle in four, so the block settles near 0.875 cells per
       cycle.
     - Serious
     - Slot tails are flip-flops, so the calendar read port serves only the
       scheduler. Descriptor writes pass a four-entry buffer that forwards to
       the walk.
     - ``workload`` run with a one-cell packet every cycle, with the
       ``in_cells_per_cycle`` and ``out_cells_per_cycle`` goals of 0.999
   * - R5
     - With a 16-cycle tick a 2,000-cycle delay is near, so 2,000 cells
       would be held against 1,024. ``s_axis_tready`` falls and the input
       settles near 0.51 cells per cycle.
     - Serious
     - ``TICK_SHIFT`` is limited to 0 to 3, and the specification derives
       the largest usable value at each rate (2 at 400G, 3 at 100G).
     - ``workload`` run at ``TICK_SHIFT`` 2 with the longest near delay at
       full rate
   * - R6
     - A far cell takes four bank accesses. The two reads are tied to their
       chains' banks and meet one cycle in four, and the first grant order let
       the ingress write take the staging-out bank, so far traffic cannot
       reach one cell per cycle.
     - Serious
     - Both reads are granted before the writes, and the specification states
       the far rate (about 0.75 cells per cycle at 4 banks).
     - ``staging`` run, with ``FIGURE far_cells_per_cycle``
   * - R7
     - With one far FIFO at ``TICK_SHIFT`` 0, two 256-cell packets of a later
       epoch stand ahead of packet X of epoch S+3. When S+3 is requested, X
       is reached at cycle 512 or later and leaves more than 320 cycles late.
     - Serious
     - One far list for each of epochs S+3 to S+6 and one for later epochs,
       served earliest first. At the request, the unsent packets of the epoch
       go to the enqueue unit.
     - ``model/buffer.m``, and the ``staging`` run with a long far packet
       ahead of a nearer one
   * - R8
     - A switch from 400G to 100G stops the core clock for 3 to 5 cycles
       while ``s_axis_tready`` and ``m_axis_tvalid`` stay high, so a partner
       on a running clock repeats or loses a beat at each of its edges.
     - Serious
     - ``tpb_rate_ctrl`` closes all ports before the switch (readies low,
       raised valids accepted, then valids low) and reopens them on the new
       clock. ``rate_ack`` gives the rate in effect.
     - Rate-switch script (20 switches under traffic, scoreboard at the
       ports, run record R24), and the ``rate_switch`` run
   * - R9
     - With ``core_rst_n`` released through a core-domain synchronizer, a
       switch that resets with both gates closed never sees a core edge and
       stays in reset. One that resets to the high branch is dead when only
       the 100G PLL runs.
     - Serious
     - Each line domain has its own reset synchronizer in the switch, both
       gates are closed in reset, the branch follows the synchronized
       ``rate_sel``, and the core reset is released only once a branch runs.
     - ``core_reset`` run at each rate and during a switch, and the
       four-state reset simulation
   * - R10
     - The ASAP7 clock gate model passes no constant from its enable, so case
       analysis on the enable leaves the unused line clock on all core
       registers, and paths between the line clocks are timed with a 6 ps
       edge. The merged flow constraints also timed ``scan_clk`` against the
       line clocks at 117.6 ps.
     - Serious
     - Case analysis is placed on the unused gate's output at the OR input.
       The flow reads ``func400`` with ``scan_clk`` physically exclusive with
       the line clocks.
     - ``signoff run --early`` in all three modes (``sdc``, ``constrained``,
       ``exceptions``) in CI, and the report of the clocks that reach the
       core registers in each mode
   * - R11
     - With a toggle handshake, an APB reset clears the APB side's toggle.
       The core sees a change and loads the reset configuration, so
       ``TICK_SHIFT`` and ``DUP_GAP`` change under traffic.
     - Serious
     - The APB reset is synchronized into the core, which ignores the
       crossing while it is asserted. The APB registers then reload from the
       core's copy.
     - ``apb_reset`` run with the reset in mid-traffic and an access in the
       first cycle after it
   * - R12
     - Routed north and south, the staging buses put 1,024 wires over each
       33.25 um bank column, against 692 M5 and 346 free M7 tracks, which
       fills 74% to 99% of them.
     - Serious
     - The staging-out chain runs east on M6 beside the egress chain (768 of
       1,312 tracks) and turns north in the east band. Only the staging-in
       bus runs down the columns (49%).
     - Global-route congestion map of the first placed run, kept with its
       run record
   * - R13
     - The 40 ps macro clock lead at SS is about 22 ps at FF, and a scan flop
       gives 25 to 40 ps, against the 63 ps needed at some 2,700
       register-driven macro inputs.
     - Serious
     - The lead is kept, and one or two ``HB1xp67`` cells are added at each
       input, about 4,000 cells counted in the 50,000, with the ``HB*`` cells
       allowed in the flow.
     - ``slack`` at FF in the first full pass, with the hold-cell count in
       its run record
   * - R14
     - 330 ps of insertion delay with a 5% derate is 346.5 ps of the 350 ps
       allowed, and ASAP7 trees of this size take 260 to 300 ps before any
       mux.
     - Serious
     - The test mux joins the rate switch as the third gated branch of one
       OR3, the tree is SLVT on M5 and M6, and 305 ps is budgeted at SS.
     - Skew and insertion script at every corner after clock tree synthesis,
       and ``clocks``
   * - R15
     - A core reset stops the core clock, so the registered ready and valid
       outputs freeze, possibly at 1, and a partner can transfer into or out
       of logic that is in reset.
     - Serious
     - Each core-side ready and valid output is ANDed with the output of the
       core reset synchronizer, which is asserted asynchronously.
     - ``core_reset`` run that checks all readies and valids low from the
       assertion with the core clock stopped, and the four-state reset
       simulation
   * - R16
     - After a rate switch the ports reopen on the new core clock before the
       partners can have changed theirs, so beats pass between clocks of
       different rates.
     - Serious
     - ``rate_ack`` changes while the ports are still closed, and they reopen
       only once the synchronized ``rate_peer`` shows that the partners run
       at the new rate.
     - ``rate_switch`` run with partners that change ``rate_peer`` late, and
       the rate-switch script
   * - M1
     - The data flow called a packet near when its last copy fell in the
       window, while the time rules used its first copy's epoch. A first copy
       129 ticks ahead was near by one rule and far by the other.
     - Minor
     - Only the epoch rule of the first copy stands.
     - ``model/buffer.m``, and the ``staging`` run with packets on both sides
       of the epoch boundary
   * - M2
     - The rate-switch check passed 470 ps pulses, but half of 941.176 ps is
       470.588 ps.
     - Minor
     - Pulses must be at least half the 400G period, 470.588 ps, measured
       with sub-picosecond resolution. The rounded figure of 470.6 ps would
       fail the 400G clock's own phases, so it is not used.
     - Rate-switch script
   * - M3
     - At 5 banks there are 1,280 cells, but one 64x64 register file holds
       only 1,024 counts.
     - Minor
     - A second reference-count macro is used at 5 banks.
     - None while ``NUM_BANKS`` is 4. The macro count follows ``NUM_BANKS``,
       and ``macros`` runs at the count chosen.
   * - M4
     - A ``TICK_SHIFT`` change while far packets sit in external memory
       requests them at the wrong time or never.
     - Minor
     - The block is idle only with no far packet outstanding, and a
       ``TIMING`` write is refused otherwise.
     - ``tick_shift`` run with a ``TIMING`` write while a far packet is
       outstanding, and the ``core_reset`` run with 65,536 (R44)
   * - M5
     - Near a distance of 2\ :sup:`31` cycles, the 26-bit epoch difference
       and the 32-bit time difference disagree.
     - Minor
     - Delays of 2\ :sup:`30` cycles or more are dropped and counted.
     - ``limits`` run with delays of 2\ :sup:`30` - 1 and 2\ :sup:`30`
   * - M6
     - A core reset alone in mid-packet cuts a packet at the ports, and the
       next beat is taken as a first beat with a random tag.
     - Minor
     - The specification states what each port does across a reset of either
       domain alone, cut packets included, and the integration notes name the
       partners that share ``core_rst_n``.
     - ``core_reset`` run with the reset in mid-packet at each port and an
       access in the first cycle after it
   * - M7
     - At 15 copies, 768 descriptors cover only 51 packets.
     - Minor
     - The specification states it as a capacity limit.
     - ``limits`` run that fills the descriptors with packets of 15 copies
   * - M8
     - The clock switch was placed both at the center of the block and by
       the south pins.
     - Minor
     - It is placed just inside the south clock pins, and the trunk runs
       north.
     - Floorplan check script
   * - M9
     - An M9 strap pitch of about 10 um puts one strap in three over a
       reserved M7 stripe.
     - Minor
     - The strap pitch is a multiple of 6.144 um, with each M9 strap centered
       in a free span.
     - Floorplan check script, and ``grid``
   * - M10
     - Over the link macros and the south macro row one bump cell reaches
       about 4.7 W/mm\ :sup:`2`, which scales to about 3.8% drop.
     - Minor
     - Drop is checked per 50 um bump cell with the power of each macro, and
       the straps are widened there.
     - ``ir``
   * - M11
     - If the old line clock stops before its gate closes, the new branch
       never opens.
     - Minor
     - None in the block, which cannot open a branch without the old clock.
       Both line clocks must run through a switch, and the integration notes
       say so.
     - ``rate_switch`` run and rate-switch script, both with the two clocks
       running
   * - M12
     - 65-byte frames at a full 400G line need 1.11 cells per cycle, more
       than the one cell per cycle that is specified.
     - Minor
     - None. It is a limit of the requirements, stated in the specification.
     - ``workload`` run with back-to-back 65-byte frames at one cell per
       cycle
   * - R17
     - Found by the pipeline model. With 17 free descriptors as the admission
       rule, future slots hold most descriptors, a packet of several copies
       into empty slots is admitted, and the enqueue unit waits for
       descriptors that only its own appends could free.
     - Serious
     - The ingress admits a packet only with 62 descriptors free, enough for
       a 15-copy packet into empty slots from each of the two writers.
       The longer pipeline after the timing rounds reopened this as R23,
       whose headroom rule replaced the 62.
     - ``model/pipeline.m`` and its broken copy
       ``tests/cases/model/pipeline_descriptor_room.patch``, and the
       ``limits`` run
   * - R18
     - Found by the buffer model. A far packet counted as an open burst only
       from its first beat. The service epoch moves between the take and the
       first beat, the request for its epoch is raised, and the packet goes
       out after the request and is lost.
     - Serious
     - The burst counts as open from the cycle in which the staging-out engine
       takes the packet off its far list until its last beat is accepted.
     - ``model/buffer.m`` and its broken copy
       ``tests/cases/model/buffer_burst_open_late.patch``, and the
       ``staging`` run
   * - M13
     - A far packet needs its release time, copy count, last-cell bytes, cell
       count, head and list pointer, 70 bits against a 64-bit descriptor.
     - Minor
     - A far packet takes two descriptor words. Both come out of the 2C + 1
       descriptors promised to the packet at its admission (R23).
     - ``staging`` run
   * - R19
     - Found at the first placement. The plan's macro loop (link macro to the
       next bank's address pins, 593 ps) also carried the ingress and
       staging-in bank choice, which depends on the readers' banks, and the
       grant drove the 512-bit write enables. The loop measured about 1,850 ps.
     - Serious
     - Each bank has a write register for each writer. Writers are granted
       from registers and write in the first cycle that no reader holds the
       bank, and a link entry waits behind its cell's data. It adds about
       4,100 flops. The loop still misses by 185 to 445 ps after placement
       and is open.
     - ``workload``, ``staging`` and ``rate_switch`` runs, and the placement
       timing in run record R04
   * - R20
     - Found at the first clock tree. The insertion budget counts five levels
       below the trunk, but 21,000 registers behind 39 unit gates gave the tree
       builder nine levels on the free branch and four or five behind each
       gate, and it then delayed the free branch with a chain of buffers to
       match the gated ones. A trial tree of RVT buffers measured 720 to
       843 ps of insertion and 123 ps of skew at SS.
     - Serious
     - Each unit gate is cloned for every 32 registers, next to them, so that
       the gated branches are as shallow as the free one (97 ps of skew, 650
       to 747 ps on the same trial). The tree is SLVT. Insertion is still far
       over 350 ps and is open.
     - Skew and insertion script, and run record R07
   * - R21
     - Found by the drop check. The flow's grid analyzer does not converge on
       this grid. With no load at all it reports 286 mV of drop, and 289 mV
       with the planned load.
     - Serious (for the check)
     - The drop is judged by the sign-off's ir check, which feeds the grid at
       the bump plan's points. The project's own solver, which stood in while
       the grid analyzer failed, is removed.
     - Sign-off ir check
   * - R22
     - Found at the first global route after the clock tree. With clock nets
       held to M5 and M6, as the plan puts the tree, the 3,700 leaf nets
       overflowed those two layers and the router did not settle.
     - Minor
     - Clock nets may use M4 to M7, and the trunk keeps its rule of double
       width and spacing.
     - Run record R07
   * - R23
     - Found by the pipeline model after the third timing round. Each copy
       now takes two descriptors at the enqueue's issue stage, and up to 19
       packets can lie between the admission test and that stage (nine in the
       ingress, three in the staging-in engine, one diverted by the
       staging-out engine and six in the enqueue's stages). The 62 descriptors
       of R17 then no longer cover every admitted packet, and the issue stage
       can wait for descriptors. The model finds no deadlock, because the
       issue stage holds the slot's close only while it has its two
       descriptors, but appends can fall behind the 12-cycle figure. Covering
       every admitted packet would take 572, which leaves fewer descriptors for
       the slot lists than ``TICK_SHIFT`` 2 needs for one-cell packets.
     - Moderate
     - The ingress keeps a descriptor headroom, the free descriptors less
       those promised. A packet of C copies is promised 2C + 1 from its
       admission until it has issued, and a far packet keeps its promise
       until the staging-out engine sends it out. A first beat is admitted
       only while the headroom covers its promise and the staging-in
       engine's last one, and the staging-in engine hands a packet over only
       with a headroom of 62. The issue stage then never waits for
       descriptors, and since a near packet is charged only on its way to the
       issue stage, the slot lists keep the 956 descriptors that
       ``TICK_SHIFT`` 2 needs. ``DESC_ROOM`` shows the headroom
       (specification, Descriptor headroom).
     - ``model/pipeline.m`` (741,907 states, with the staging-in hand-offs on only in its broken copies) and its broken copies
       ``tests/cases/model/pipeline_descriptor_room.patch``,
       ``pipeline_promise_late.patch`` and ``pipeline_stage_in_room.patch``,
       the ``limits`` run (the ingress stalls with a headroom below 31, and
       ``DESC_ROOM`` equals ``FREE_DESC``, 1,019, when idle), ``workload``
       run (1.0000 cells per cycle in and out) and ``descriptor_wait`` run
       (R34)
   * - R24
     - Found at R09's clock tree. With scan_clk named apart behind its core
       and APB gates, scan_clk itself clocked no register, so the scan ports'
       budgets lost the tree's mean arrival, and hold repair met 25,405
       failing endpoints at the scan inputs.
     - Serious (for the flow)
     - The flow's constraints clock the core and the APB registers with one
       scan_clk, and the clock tree hook balances the APB tree to the core's
       arrival under scan_clk with a buffer chain at the APB clock mux.
     - Run records R09 and R10
   * - R25
     - Found at R10's clock tree. Each unit gate's clones are made after
       placement repair, so the enable that drives up to 32 of them across a
       unit was left unbuffered (1 ns of wire, -1,363 ps at SS), and hold
       repair put delay cells on register outputs ahead of long functional
       paths.
     - Serious (for the flow)
     - The tree hook runs repair_design after the clones and the tree, and
       hold repair may not take setup slack.
     - Run record R10
   * - R26
     - Found at R10 and R11's trees. A macro clock pin hung on a leaf net
       arrived up to 200 ps after the net's buffers and slowed the registers
       on that net, so the macros lagged the registers instead of leading
       them (R13).
     - Moderate
     - Each macro has a clock buffer of its own, fed from the tree net whose
       arrival suits, corrected once by measurement.
     - Run record R11, and the skew and insertion script
   * - R27
     - Found by a surviving mutant. The specification wrote the ingress
       register first when both write registers of a bank are full, while the
       RTL writes them in turn.
     - Minor
     - The specification states the alternation and its bound. No port check
       can tell the two apart, so the mutant survives (run record R03).
     - Run record R03
   * - R28
     - Found at R15's tree. A unit clock gate stands one to two tree levels
       ahead of its registers (about 155 ps at SS), and the enables that
       followed stg_rd_valid, stg_wr_ready, m_axis_tready or the staging
       epoch compare missed the gates' setup by up to 130 ps.
     - Major
     - The unit gates drive their registers directly, so they lead them by
       about 30 ps instead of 155. The staging-in beat entries load from the
       write pointer whenever the port is ready, so their gate enable comes
       from registers, and the staging-out burst entries take a load enable.
       Load enables on the staging-out output register and the egress FIFO
       were tried and taken back, because a 500-way select behind a port's
       ready missed the placed clock by 106 ps (R17). The staging-out output
       register and its skid entries became a ring of three entries shown at
       the port through a select on a registered read pointer, so
       stg_wr_ready reaches no gate enable (it missed by 93 ps at R18's
       tree).
     - Run records R17 and R18, and the bench
   * - R29
     - Found at R15's placement. The next slot's non-empty bit came from a
       256-way select of the calendar and reached the descriptor macros'
       address through their read enables, 85 ps over the placed clock.
     - Major
     - The calendar keeps the bit in a register, loaded a cycle early from
       the slot that each move of the scheduler leads to.
     - Run record R17, and the bench
   * - R30
     - Found at R20's tree. The staging-out channel gate's enable still
       follows stg_wr_ready, and its clones, which lead the registers' mean
       by about 80 ps, missed setup at SS by 15.8 ps after the tree.
     - Minor
     - The gated copy of the head burst and its gate are removed.
       ``stg_wr_desc`` and ``stg_wr_epoch`` select the head burst entry
       through a registered copy of the head pointer, and the head entry
       never loads while it holds a burst, so the ports are unchanged on
       every beat and stg_wr_ready reaches only flop D pins.
     - Run record R20 for the miss, and the bench on the revised RTL (all
       runs pass, far rate 0.7543 as before). The setup figure waits for the
       first full pass built from adfb186.
   * - R31
     - Found by sign-off's logic checks on R20's tree. The tree hook named
       each macro clock buffer and its output net alike (clock_macro_N),
       which a Verilog netlist can't hold, so the netlist reader stopped.
     - Major
     - The routed-database change renames every net that shares a cell's
       name before the final netlist is written (18 nets).
     - Run record R20, and sign-off's structure, equiv and gatesim checks
   * - R32
     - At ``TICK_SHIFT`` 2 and service epoch S, packet P of S+7 joins the
       later list behind packets of S+20. A slow controller leaves the later
       list unserved for five epochs, and P's epoch is requested at S+5 while
       P still stands inside the mixed list. P was thought to block the list,
       or to be staged after the request and lost.
     - None (the case does not fail)
     - None needed. The staging-out engine compares each packet's epoch with
       the request limit as it takes the packet off any list, and passes a
       requested one to the enqueue unit, so a mixed list needs no search at
       the request. In the run P's epoch is requested at cycle 1,794, a packet
       of S+20 ahead of P is staged at 1,874, and P is diverted and leaves at
       2,308 for its release at 2,304. P is late only if the cells ahead of
       it take the controller longer to accept than the time left to P's
       release.
     - ``staging_stall`` run, first phase
   * - R33
     - The controller's memory is full of epochs S+3 and later, so it holds
       ``stg_wr_ready`` low. The open burst belongs to S+3, the earliest
       list, and the block does not request S+3 while that burst is open, so
       no return makes room. A rate switch hangs the same way when the
       controller waits for returns to make room, since the switch closes
       ``stg_rd_ready`` and then waits for the raised write beat.
     - Serious (for the controller)
     - A duty of the controller, stated in the interface (Staging write
       channel, Staging request channel) and the integration notes (Staging
       controller). It accepts write beats
       and requests without waiting for a request or for the read channel,
       which takes room for one beat per core cycle of the longest delay in
       use (2\ :sup:`30` beats, 64 GiB, at the delay limit). The bench's
       controller model reports every beat that it holds for room. With room
       for 192 beats the block stops at cycle 6,691 with the request of S+3
       due and blocked and a burst of S+3 open on the write channel. With room
       for 160 the switch stays in its drain state with ``stg_wr_valid``
       high. A block that diverted an open burst with no accepted beat would
       need room for one burst of 256 beats only, but the frozen RTL has no
       such path.
     - ``staging_stall`` run, second and third phases, in which
       ``+full_room=192`` and ``+switch_room=160`` break the duty and fail
   * - R34
     - At 100G and ``TICK_SHIFT`` 3, 68 one-cell packets of 15 copies and one
       of 3, all due in tick 190 of an epoch, arrive from its tick 0, and then
       a packet due in the empty slot of tick 150. Its append waits for
       descriptors, which only the service of slot 190 returns, and slot 150
       was thought to stay open for it, so that both wait for ever.
     - Serious
     - No deadlock, because an issue stage that has no descriptors doesn't
       hold the close, and the slot in service passes slot 150. On e82a413
       the packet, complete 338 cycles before its release, left 1,347 cycles
       late, behind all 1,023 copies of tick 190, while the egress idled for
       the 320 cycles before they were due. The admission by descriptor
       headroom (R23) now holds the packet's first beat at the ingress until
       descriptors come back, so no accepted packet waits at the issue stage,
       and the release latency holds for every packet accepted 16 cycles
       before its due cycle. A packet held past its release leaves late and
       is counted late.
     - ``descriptor_wait`` run, now among the CI runs. On the revised RTL the
       packet is held at the ingress for 1,192 cycles and still leaves 1,347
       cycles after its due cycle, now as a late arrival. 34 copies are
       counted late, all 1,024 copies leave and the block does not deadlock.
   * - R35
     - The controller holds bursts of epoch 5,000 when ``core_rst_n`` alone is
       pulsed. The block forgets them and restarts its time base, and when it
       later requests epoch 5,000 the controller returns the old bursts, which
       the block sends as live traffic.
     - Serious (for the chip)
     - A duty of the chip and the controller. The controller's staging port
       is reset with ``core_rst_n`` and drops every burst that it holds
       (integration notes, Staging controller, and the interface, Staging
       request channel).
       The block can't tell an old burst from a new one, since both carry
       epochs and release times of the new time base. With
       ``+memory_keeps_bursts`` the controller model keeps three bursts of
       epoch 21, reports them at the reset, and the block requests epoch 21
       at cycle 2,450 and sends all six copies as new traffic.
     - ``core_reset`` run, first phase
   * - R36
     - Found by the sign-off's ir check on R20, with 4.17% on VDD and 6.61%
       on VSS against 3%, at the calendar and reference-count macros on the
       south edge. Each narrow macro was crossed by one pair of M5 straps,
       so its current ran along its thin M4 pins, and VSS had 48 feed points
       where VDD had 80.
     - Serious
     - Narrow macros get an M5 strap of each net every 1.024 um, the M8 and M9
       straps are 2 um wide, and the VSS pads sit three lane periods from the
       VDD pads, so both rails have 288 feed points. On R20's layout and power
       the ir check's own solver then gives 1.65% and 2.25% (an estimate until
       the next pass is judged).
     - Sign-off ir check
   * - R37
     - At ``TICK_SHIFT`` 0 the staging-out engine holds two full bursts for
       about 700 cycles while one far packet of one copy (promise 3) sits
       alone on the nearest far list. If its list were joined to the empty
       next list at each of ten epoch changes, nine link words would have no
       promise behind them, ``DESC_ROOM`` would run nine above the free
       descriptors, and a packet of 15 copies admitted at 31 would make the
       issue stage wait. A link word paid from the packet in front of it
       would also outlive that packet's promise once the packet is sent out.
     - Serious as reported, no fault in the RTL
     - A link word is written only when both lists hold packets
       (``shift_merge`` in ``tpb_enqueue``). With either list empty, its
       placeholder moves to the later-epochs list and no descriptor is taken.
       The link word points to the first packet of the joined list, which the
       staging-out engine reads after it, so it is charged to that packet,
       whose promise is held until it enters a burst entry. The specification
       now states the rule and the send-out cycle (Descriptor headroom).
     - ``staging_stall`` run, fourth phase, in which the write channel is
       held for twelve epochs and the lists merge at ten epoch changes.
       ``FREE_DESC`` reads 1,017 and ``DESC_ROOM`` 1,016 with one far packet
       parked, and ``DESC_ROOM`` never exceeds ``FREE_DESC`` (at least 3
       below it).
   * - R38
     - One-cell far packets at 0.56 packets per cycle, the rate of 64-byte
       frames at 400G, at ``TICK_SHIFT`` 2 with delays of 1,100 to 1,200
       cycles. The case was reported against the staging-in engine's hand-off
       spacing of two cycles, which would limit returns to 0.5 per cycle.
       The RTL is slower still. The staging-out engine pops one packet in
       about 7.5 cycles (two dependent descriptor reads, then the tick and
       epoch registers) and the staging-in engine passes a one-cell packet
       about every five cycles. The far lists grow until the headroom holds
       the ingress at about 340 packets, packets reach the staging-out engine
       after their epoch has been requested, and they leave late.
     - Serious, open
     - None yet. The block accepts 0.124 packets per cycle, stages none in
       the measured window, and 1,711 of 1,900 packets leave late. A fix
       needs a decision on the far lists. With two chained words per packet
       the pop can't pass 0.25 packets per cycle even when pipelined, so line
       rate needs another far-list format, or else a rule that holds the
       ingress to the rate the lists sustain. The specification states the
       limit (Far rate).
     - ``far_short`` run, which fails and stays out of the CI runs. With
       ``+far_gap=88`` (0.12 packets per cycle offered) it passes
   * - R39
     - The staging-in test read as a flag loaded from the count of the cycle
       before. At a headroom of 62 the ingress admits 15 copies in cycle t-1
       and sets the flag for t, and in t the ingress admits 15 more and the
       staging-in engine hands over 15 copies, 93 promised against 62.
     - Minor, no fault in the RTL
     - The flag is loaded from the next value of the count, which already
       holds the admission of t-1 (``si_room_q`` in ``tpb_ingress``), so in
       the case it is clear in t. The specification now gives the equation.
     - ``model/pipeline.m``, which loads the flag the same way, and its broken
       copy ``pipeline_stage_in_room``
   * - R40
     - The capacity table gave 768 descriptors for copies and 51 packets of 15
       copies. The five far-list placeholders leave 763, and with every slot
       non-empty the 49th packet leaves a headroom of 28, below the 31 of the
       next.
     - Minor
     - The table and the Descriptor headroom section give 763 and 49 with the
       derivation.
     - Figures of the specification, and the ``descriptor_wait`` run covers the
       hold at the ingress
   * - R41
     - A checker written from the interface could not explain an
       ``s_axis_tready`` low caused by the packet records, which the interface
       left out. The interface's ``DESC_ROOM`` wording gave 1,014 for a block
       with one far packet of one copy on its list, where the block shows
       1,016.
     - Minor
     - The interface now states the record hold (a first beat waits while
       seven of the eight records are in use) and defines ``DESC_ROOM`` as the
       free descriptors less the promises not yet taken, with the far-packet
       case and the cycle in which its promise ends.
     - ``staging_stall`` run, fourth phase, which reads both registers with
       one far packet parked
   * - R42
     - The write channel's effects of ``stg_wr_ready`` outside the staging-out
       engine (cell frees, ``FAR_OUT``, the open-burst state) and the load of
       the head pointer copy were not shown to keep the R30 fix.
     - Note, no fault
     - Each effect leaves the engine through a register (the free and event
       flags, the burst valid flags). The promise is returned at the burst
       entry, not at the last beat, so the ready does not reach the headroom.
       The head pointer copy moves at the edge that accepts the last beat,
       together with the head pointer.
     - The controller model checks ``stg_wr_desc`` and ``stg_wr_epoch`` against
       each burst's packet on its first beat, with the ready toggling in the
       ``limits`` and ``staging_stall`` runs
   * - R43
     - The claim that the issue stage never waits rests on an allocator that
       the specification did not describe.
     - Note, no fault
     - The specification now states the descriptor cache of 16 and its refill
       of up to four a cycle. With few descriptors free the issue stage can
       wait a few cycles for the search, never for a descriptor that is not
       free.
     - ``model/pipeline.m`` leaves the search delay out (specification,
       Protocol models)
   * - R44
     - One-cell far packets with a delay of 1 ms at 400G (1,062,500 cycles)
       leave about 149,000 bursts outstanding, at the one burst per 7.1
       cycles that the staging-out engine reaches. The count of outstanding
       bursts had 16 bits, so at 65,536 bursts with no cell in use
       ``STATUS`` bit 0 read 1 and a ``TIMING`` write was taken, the hazard
       of M4. The bench stages 65,536 one-cell packets in 466,000 cycles
       and reads ``STATUS`` 0x3.
     - Serious
     - The count has 30 bits. The write channel carries at most one burst
       per cycle and each burst is back within 2\ :sup:`30` cycles of its
       packet's first beat, so fewer than 2\ :sup:`30` are outstanding
       (specification, Near horizon and TICK_SHIFT).
     - ``core_reset`` run, last phase, which holds 65,536 bursts out with no
       cell in use and expects ``STATUS`` bit 0 at 0 and a refused
       ``TIMING`` write
   * - R45
     - A ``TIMING`` write raised as a core reset begins, before the APB
       domain sees the core's reload request, is taken by the core in its
       first cycle after the reset, while the idle flag still holds its
       reset value of 0. It completed with ``apb_pslverr`` and changed
       nothing, while a ``CTRL`` write in the same place took effect, and
       the block holds nothing after a core reset.
     - Minor
     - The idle flag resets to 1, so the write takes effect and the reload
       carries it. The specification (Core reset alone) and the interface
       state the outcome.
     - ``core_reset`` run, reset at 100G, which raises a ``TIMING`` write
       with the reset and expects it to take effect
   * - R46
     - The interface first gave address bits 1:0 as ignored, but the decoder
       required them to be 0 for some registers and not for others. A read
       of ``ID`` at 0x003 returned the register with ``apb_pslverr``, a write
       to ``CTRL`` at 0x006 took effect without error, and a read of
       ``PKTS_IN`` at 0x021 was refused.
     - Minor
     - The decoder uses bits 11:2 alone, so every access ignores bits 1:0,
       as the interface states again.
     - ``apb`` run, which reads ``ID``, ``STATUS``, ``FREE_CELLS`` and two
       counters, writes ``CTRL``, ``TIMING`` and a counter clear at offsets
       1 to 3, and expects ``apb_pslverr`` at an unmapped word at offset 3
   * - R47
     - Found by the sign-off's drc check on R25: 537 markers of M6.W.2, the
       deck's 640 nm limit on M6 across its direction. Each power via stack
       from M5 to M8 under a 2 um M8 strap spanned the strap with its cut
       array, and so drew M6 pads 1.974 um tall (6,826 on the floorplan).
     - Serious
     - The stacks from M5 to M8 take six rows of cuts at most, and the
       tallest M6 pad is 0.454 um. The grid's via resistance rises with it,
       so the ir check judges the grid again.
     - ``signoff`` drc, which passes on R26; ``signoff`` ir on R26
   * - R48
     - Found by the sign-off's drc and routing checks on R25: the clock
       trunk's rule of double width and spacing gave wires whose widths are
       even multiples of the minimum (M4.W.3 to M7.W.3), bends in M4 and M5
       (AUX.3), and the router's 111 rect-only markers, all on the trunk and
       the first two tree levels.
     - Serious
     - The rule keeps double spacing at the layers' own width. The router
       then ends with no violation (R26).
     - ``signoff`` drc and routing, which pass on R26
   * - R49
     - Found by the routed-database change on R26: the slew repair on the
       extracted wires drove a 43 fF port wire with an ``HB1xp67`` delay
       cell (843 ps of slew), and setup fell from -90.3 to -270.7 ps, because
       the stage freed the HB cells for the hold repair before the slew and
       setup repairs.
     - Serious
     - The stage bars the HB cells until the hold repair, as the placement
       hooks do. A second try then lost setup to its hold repair (-131.6 ps
       at sign-off), which timed the changed nets without wires, so the
       repairs stay off until a try gains on a routed database.
     - Flow stage report of the routed-database change; ``signoff`` slack
       and electrical on the second try
   * - R50
     - Found by the sign-off's ir check on R26: VSS dropped 3.32% at the
       reference-count macro on the south edge (176.98, 16.08 um), whose
       nearest VSS pad stood 16.9 um away, since every VSS pad was the
       northern one of its cell; VDD dropped 2.19%.
     - Serious
     - The pads of a cell stand on a diagonal that turns from column to
       column, so each rail has a southern pad every 100 um. On R26's layout
       the ir check then gives 2.57% on VDD and 3.12% on VSS, both at that
       macro, with a VSS pad 8.5 um from it. The rest lies in the macro's
       own grid: its current rises to M8 through only two via stacks
       (2.5 and 2.7 mA from M5 to M6 in ir/VSS.current.csv), so the next
       layout needs more stacks or metal there, as design review M10
       planned.
     - ``signoff`` ir on R26 with the new plan
   * - R51
     - Found by the sign-off's exceptions check, which asks the project to
       prove the hold false path in ``func100`` from ``enable_lo`` into the
       first stage of the low branch's running-status synchronizer. Its
       reason held that the synchronizer takes an input of any phase, so a
       capture one core edge early would do no harm. The rate-switch script
       with that stage taking the fall of ``enable_lo`` one edge early fails
       (3 of 7 checks, packets corrupted after the switches to 400G): the
       low branch's running flag then falls one core edge before the high
       branch's rises, both flags are low for that edge, and the core reset
       synchronizer, whose release is their OR, shifts in a zero.
     - Serious
     - The false path is removed, so the sign-off's hold check in ``func100``
       now shows the miss on R26's layout. The flow's constraints time the
       path only as in ``func400``, where it crosses clocks, so no hold
       repair pads it. The tree stage can put delay cells ahead of the synchronizer
       (``CLOCK_RUNNING_PAD_COUNT``): two met hold by 8.8 ps at FF on
       R26's tree with the placement estimate, and the next full pass
       takes three; the committed count of none keeps R26's layout. The early copy stands as a
       bad input of the rate-switch script
       (tests/cases/rate_switch/running_sync_lo_early.patch).
     - ``signoff`` slack in ``func100``; rate-switch script with the patch
   * - R52
     - Diverted one-cell packets of four copies at ``TICK_SHIFT`` 0 (100 a
       round, released 300 cycles on) stopped the block for good in the
       second round: the descriptor store's write buffer held four writes for
       macro 0; the staging-out engine's extension read of that macro yielded
       to the walk's request, which port 1 never takes while the walk rests
       on the tail; the ungranted port-2 request marked the macro busy, so
       the buffer could not drain; and the enqueue unit's late copy waited on
       the write and held the slot in service open.
     - Serious
     - A walk at rest on the live tail requests no descriptor read. Port 2
       is granted every macro that port 1 does not read in the cycle, so a
       read offered but not taken holds neither the staging-out read nor a
       drain. The grant reaches the staging-out engine from registers a cycle
       after the request, which keeps the tail match off the macro pins. The
       longest staging-out wait in the bench fell from 143 to 5 cycles. Late
       copies no longer wait for the slot in service (see R54).
     - ``descriptor_wait`` run, phases of diverted and of mixed one-cell
       packets and of far reads during a long walk (the ingress stalled 428
       cycles in a row before the grant was mended); the pipeline model
   * - R53
     - 16 one-cell packets of four copies released 400 cycles on, then one
       packet released 40 cycles after its first beat: its copy left 26
       cycles after its due cycle and was counted late, since the enqueue
       unit issued one copy a cycle in packet order.
     - Serious
     - Packets due 128 cycles or more on wait in a ring of eight, and a
       packet whose last copy's tick comes before the next copy of every
       waiting packet is issued ahead of them (+282 um2 of cells; a sorted
       list of 16 met the rule at about 1,800 um2). A packet whose ticks
       overlap a waiting packet's, or one behind more than eight, still waits
       a cycle for each copy ahead of it (R70 replaces the ring).
     - ``copies`` run, copies behind a burst (four cases)
   * - R54
     - A stream of late one-cell packets at ``TICK_SHIFT`` 2 kept the slot in
       service open for ticks past its own, since every late copy held the
       close from the issue stage to the write stage; 38 of 40 copies due
       behind it left late, by up to 36 cycles, with the egress idle.
     - Serious
     - Every copy is bound to a slot at its issue. A copy whose tick has
       begun by the write tick goes to that tick's slot, so the slot in
       service closes without waiting for late copies (specification, Late
       copies and the slot in service). A first mend bound late copies at
       their write with a one-cycle hold of the write, which R60 showed
       too slow, and is replaced.
     - ``release`` run, phases of copies due behind late appends and behind
       late and far packets, with the strict idle check
   * - R55
     - After a backlog the slot in service crossed empty slots at most eight
       a step, with close and jump taking turns, so the egress idled about a
       cycle for each empty slot between two non-empty ones (a copy due at
       984 waited at 1,208).
     - Serious
     - The lookahead steps over whole empty groups, and each close leads to
       the next non-empty slot up to eight on or to the first non-empty slot
       of the next non-empty group. Late copies no longer enter the slots
       that the walk crosses (R54), and a late copy waiting to issue no
       longer stops a chain or a lead, since its slot lies at or beyond every
       slot that the crossing reaches in its issue cycle.
     - ``release`` run, catch-up phases and late copies behind a backlog with
       the strict idle check (198 idle cycles before the binding at issue);
       ``copies`` run, late copies into crossed slots (3 idle cycles in 2 of
       130 rounds while a waiting late copy stopped the chains)
   * - R56
     - A one-cell packet with a delay of -2\ :sup:`31` at ``TICK_SHIFT`` 1
       was written to the staging channel as far, since the enqueue unit
       measured R - now again cycles later and the difference crossed +2\
       :sup:`31`.
     - Moderate
     - The ingress moves a release that lies between 2\ :sup:`30` and 2\
       :sup:`31` cycles behind the first beat 2\ :sup:`29` cycles later, so
       every later measure sees it behind.
     - ``limits`` run, delays near -2\ :sup:`31` with one cell, three copies
       and 200 cells
   * - R57
     - After a core reset under a waiting APB read, with ``TICK_SHIFT`` 1
       reloaded, epoch 2 was requested twice, and with ``TICK_SHIFT`` 0 the
       first request was epoch 3: the ports opened on the reload, while the
       scheduler took the reloaded value only through a realignment.
     - Moderate
     - The ports open after a core reset only once the scheduler runs on the
       reloaded ``TICK_SHIFT``, and the scheduler keeps epoch 2 as its next
       request through that realignment.
     - ``core_reset`` run, resets under a waiting read at ``TICK_SHIFT`` 0
       and 1; the controller model fails a first request other than epoch 2
   * - R58
     - The outline was sized from each synthesis, so after the RTL changes of
       adfb186 and 72bbf7d the die drifted from the frozen 301.056 x 294.300
       um to 301.056 x 293.760 um, and no check failed.
     - Moderate
     - The flow settings fix the die and core, and the floorplan check
       compares the placed die and core with them.
     - floorplan check in CI, with the bad settings case holding the drifted
       outline
   * - R59
     - A copy bound to the slot in service waits at the write stage while a
       copy bound to its own slot, behind it in the lookup stage, holds that
       slot's close once it comes into service: if the first copy waited for
       the walk to reach the live tick, the two would wait on each other.
     - Serious
     - No fault in the RTL then: a hold that did not let the slot close was
       not repeated. Since the binding at issue (R54) no copy waits for the
       walk, and the pipeline model finds no deadlock.
     - ``release`` run, strict idle phases; the pipeline model
   * - R60
     - At TICK_SHIFT 0 every cycle ends a tick, so with late one-cell packets
       back to back the hold may fall on every other cycle and halve the rate
       at which late copies are written (0.5 a cycle, against 0.56 for
       64-byte frames at line rate).
     - Serious
     - Half of it held: at one packet a cycle 0.76 to 0.97 were taken. The
       hold is gone with the binding at issue (R54). The descriptor cache
       is refilled in macro order, so successive placeholders lie in
       different macros and their writes drain while the walk reads one
       macro, and one packet a cycle is taken at every ``TICK_SHIFT``.
     - tick_shift run, late one-cell packets at 0.56 a cycle and at one a
       cycle for 8,000 cycles at each ``TICK_SHIFT``
   * - R61
     - A close that crosses to a slot further on (chain, long step or lead)
       may pass a slot whose first copy is written in the same cycle, since
       its non-empty bit rises a cycle later; the copy would wait a lap of
       256 slots.
     - Serious
     - No fault found: the calendar shows the slots of copies in the lookup
       and write stages in the group bits that the crossing reads, and the
       crossing stops short of a copy waiting to issue. In 130 rounds, 2,018
       closes met a copy bound to its own slot ahead of the slot in service
       and none passed it. Copies bound to the late slot are left out of
       the issue stage's test, since no crossing of their issue cycle
       reaches past their slot, and the calendar shows them from the lookup
       stage on.
     - ``copies`` run, late copies into crossed slots at ``TICK_SHIFT`` 0
       and 2 with one and three copies
   * - R62
     - After a hold the write of a late copy must take the tail of the new
       slot in service, not the one that its lookup read, or it would fill a
       freed placeholder.
     - Serious
     - No fault in the RTL then: the write took the tail and non-empty bit
       of the slot in service in its own cycle. The binding at issue (R54)
       removed both the hold and the binding at the write.
     - ``release`` run, strict idle phases; the pipeline model
   * - R63
     - The specification's close rule named copies bound to the slot's own
       tick, which read as if a stream of copies of the slot's own tick could
       hold it open for good.
     - Moderate
     - The rule now names the copies bound to the slot that are in the
       lookup or write stage. Since the binding at issue (R54) a copy whose
       tick has begun goes to the write tick's slot, so a stream of such
       copies holds each slot at most until its own writes are done.
     - ``release`` run, late stream phase
   * - R64
     - The interface promised copies in release-tick order and no idle egress
       cycle but for a discard, where late copies leave in the service of the
       slot they join and one pattern still idles the egress.
     - Moderate
     - The interface now gives slot order and the late copies' service. The
       idle pattern is gone with the binding at issue (R54, R61), so the
       discard is the only exception again.
     - ``release`` run, late copies behind a backlog; ``copies`` run, late
       copies into crossed slots
   * - R65
     - The epochs are placed on the block's own tick count, which the
       specification does not define: after a ``TICK_SHIFT`` change at a time
       that is not a multiple of the new tick, the due cycles and the epoch
       numbers depend on where that count starts.
     - Moderate
     - The specification now defines the count (Time and release): now /
       2\ :sup:`TICK_SHIFT` when a core reset ends and when the scheduler
       takes a new ``TICK_SHIFT``, stepping where a tick begins and running
       on where now wraps. This is the scheduler's realignment, which loads
       the count from now.
     - ``release`` run, single releases after each ``TICK_SHIFT`` change,
       which the reference times from now to the cycle
   * - R66
     - The wait behind a cut packet's discard was given as 256 cycles, where
       a copy waits that long for each discard ahead of it.
     - Minor
     - The intake rule now gives the wait per discard.
     - ``limits`` run, cut packets
   * - R67
     - The ports after a core reset were given as opening after the sweep,
       the reload and the scheduler's realignment, without the rate match
       that ``STATUS`` bit 2 shows.
     - Minor
     - The table now adds the match of the synchronized ``rate_peer`` with
       ``rate_ack``.
     - ``core_reset`` run
   * - R68
     - The release latency was promised without the condition of no bank
       contention, under which the append has no bound.
     - Minor
     - The condition is stated.
     - ``release`` run
   * - R69
     - A ``TIMING`` write taken at idle leaves about two cycles in which an
       accepted first beat is placed with the new ``TICK_SHIFT`` before the
       scheduler has realigned, and a request raised but not yet accepted at
       the change completes under the old numbering.
     - Moderate
     - The core holds a ``TIMING`` write 6 cycles with the intake and the
       staging read closed, which makes the idle test exact, and keeps them
       closed until the scheduler has realigned to a new ``TICK_SHIFT``.
       The enqueue unit measures with the scheduler's ``TICK_SHIFT``, so a
       packet is placed on the count it is served on. The realignment still
       waits for a raised request, which keeps the old numbering.
     - ``tick_shift`` run, a packet at every offset around ``TIMING`` writes
       at both rates and with a request held (failed before on a packet 161
       cycles late)
   * - R70
     - 16 one-cell packets of 15 copies released 400 cycles on, then one
       packet released 40 cycles after its first beat: its copy left 85
       cycles after its due cycle, since only packets due 128 cycles or more
       on were parked, in a ring of eight, and the others held the packet
       stages. A packet passed while it issued could be held for as long as
       later packets went ahead of it.
     - Serious
     - Every near packet waits in a store of 32 ordered by the tick of its
       next copy and then by arrival, and each cycle the earliest copy
       issues, so a packet waits only for earlier ticks and for older
       packets' copies of its own tick. A packet holds one of 32 places from
       its first beat to its last issued copy, and the ingress holds a first
       beat while 28 are taken. Far packets do not enter the store and take
       two descriptor writes each, so behind a backlog of them the bound
       still fails (``far_backlog`` run, open).
     - ``copies`` run, copies behind a burst (15-copy packets ahead: 85
       cycles late before), packets due soon behind 15-copy packets due
       later, late streams past a resting packet, interleaved copies at
       ``DUP_GAP`` 1 and 2
   * - R71
     - A long copy, seven one-cell copies two slots apart and a last copy 9
       to 15 slots on, in the group of the live tick: the egress idled a
       cycle before the last copy at every ``TICK_SHIFT``, since a close led
       only into groups that ended before the live tick's group, so the slot
       in service stepped onto the empty slots one at a time. With late
       packets among copies due in every slot at ``TICK_SHIFT`` 0 the same
       gap came in ordinary traffic.
     - Moderate
     - The bound of the lead, the chain and the lookahead's room is the slot
       of the next cycle's tick, a close may lead into the bound's own group,
       and the chain also leaves from an empty slot after the slot in
       service. A lookahead step of up to eight slots now passes into the
       next group onto its first non-empty slot within the bound, which a
       mixed-traffic seed showed stopping at the group's empty first slot.
     - ``release`` run, short copies into the tick's group (101 of 105
       rounds failed before) and copies past a group's empty first slots;
       mixed late and far traffic at ``TICK_SHIFT`` 0
   * - R72
     - A late one-cell packet accepted 15 to 17 cycles before a near copy
       fell due, behind one or two far packets: it was bound to the slot in
       service in the last cycles of that slot's tick, and a far packet's
       second descriptor word held it a cycle in the lookup stage, so the
       slot closed only after its write and walk, with the egress idle at
       due + 4.
     - Moderate
     - The write tick is the tick three cycles after the issue, one cycle
       after an unstalled write, so a bound copy is written by the last cycle
       of its tick also behind a far packet. The pipeline model draws the
       tick ends of the next two cycles.
     - ``release`` run, late behind far at due (8 of 40 rounds failed
       before) and mixed late and far traffic; the pipeline model
   * - R73
     - Found at R41's placement. The revision frozen at 5887ec6 put the
       store of waiting packets behind the near compare and the write-tick
       compares, and the calendar's view of pending copies behind the write
       stage's flag, ahead of the lookahead's step and lead. Setup at SS read
       -369.2 ps on 3,198 endpoints before the placement's repair and
       -75.3 ps after it (-99.9 ns in all).
     - Moderate
     - The flags are registered a cycle ahead from the ticks that the stages
       may load, the pending copies' groups are kept decoded in flops, and
       the scan's reach of the issue's group and the write tick are formed
       from registers (specification, RTL freeze). No behaviour changes, and
       an assertion checks each term against the one it replaces.
     - The assertions in ``tpb_enqueue``, ``tpb_sched`` and every bench
       run; R42's placement
   * - R74
     - 16 far packets returned while 27 packets of 15 copies held 27 places,
       and one-cell packets offered every 9 cycles: an ingress packet due 55
       cycles after its last beat waited at the enqueue unit's input while a
       returned packet waited for a place, and the egress idled while its copy
       was due.
     - Moderate
     - A returned or diverted packet is taken only while a place is free, and
       an ingress packet, which holds its place from its first beat, passes
       it meanwhile.
     - ``staging`` run, stream past waiting returns (10 of 24 packets late
       before)
   * - R75
     - 8 late one-cell packets of 15 copies and then a packet released 100
       cycles after its last beat: it issued after all 120 late copies and
       was counted late. Behind 24 far packets of 3 copies a packet due 24
       cycles after its offer waited two cycles for each far packet, and the
       egress idled while it was due. Behind one late packet of 15 copies a
       packet released 16 cycles after its last beat left at due + 17.
     - Serious
     - Late, far and discarded packets wait in a queue of 32 in arrival
       order, so the packet stages never stall. The queue's front counts as
       due 16 cycles after the write tick, a near packet at or before that
       bound goes first, and a late rest from the queue moves aside for it.
       A far packet that becomes near while it waits is issued as near.
     - ``copies`` run, near packets behind late packets at ``TICK_SHIFT`` 0,
       2 and 3, behind far packets and behind a late rest (each failed
       before), a far packet that turns near while it waits; ``far_backlog``
       run (passes now)
   * - R76
     - 60 far packets over both nearest far lists, a far packet and then a
       late packet bound to the slot of its write tick just before an epoch
       change: the far lists' merge write took the write stage with the late
       copy in it, so the copy was written after its slot's tick and the slot
       in service stayed open while the next copy was due.
     - Moderate
     - The merge write waits for an empty write stage, and the issue stage
       is held from the cycle in which the merge is armed.
     - ``staging`` run, late copy at the merge, with the write channel held
       so that the merge comes with copies in flight (the egress idled
       before)
   * - R77
     - A long copy, six one-cell copies two slots apart and a last copy
       twelve slots on: the close stepped onto empty slots one at a time and
       the egress idled a cycle before the last copy. A lead was refused
       when the slot after the slot in service was empty, and a copy waiting
       to issue into the next group also cancelled a chain that stayed inside
       the lookahead's group.
     - Moderate
     - A close leads from an empty next slot, and a copy waiting to issue
       holds back only a crossing over its own slot's group. A group step
       still lands on its target group's first slot, which costs no cycle.
     - ``release`` run, short copies past an empty group, random series of
       short copies at each ``TICK_SHIFT`` (up to 5 of 56 rounds failed
       before), a chain past a waiting issue (14 idle cycles before)
   * - R78
     - 100 one-cell far packets of 3 copies offered back to back at
       ``TICK_SHIFT`` 0, and right behind them a one-copy packet due 16
       cycles after its last beat: it left at due + 6. A packet from the
       queue that could not issue, behind a far packet's second write or the
       far lists' shift, kept the issue stage, and one that issued while a
       far packet was in the lookup stage waited there behind that packet's
       second write, so the near packet due soon lost two cycles.
     - Moderate
     - A packet from the queue does not issue while a far packet is in the
       lookup stage, which costs it no cycle, and while it waits in the
       issue stage it moves to the hold register for a near packet due
       soon, as a late rest does.
     - ``copies`` run, a packet due soon behind issuing far packets (due + 6
       before)
   * - R79
     - 60 one-cell far packets of one copy, released 370 to 500 cycles after
       their offer, some of them diverted shortly before their release: a
       close did not lead into the next group while a diverted copy waited
       to issue into that group, although the copy's slot lay beyond the
       lead's slot, and the egress idled a cycle while a copy was due. A near
       packet waiting to issue held the close in the same way, within the
       lookahead's group too, and a lead into a group whose first slot was
       empty landed on that empty slot while copies for the group were in
       the lookup or write stage.
     - Moderate
     - A copy waiting to issue holds back a chain or a lead only when its
       slot lies strictly between the lookahead and the slot that the close
       reads. A group's first non-empty slot counts the slots of the copies
       in the lookup and write stages.
     - ``release`` run, a chain short of copies waiting to issue (18 idle
       cycles in 9 rounds before) and a lead short of copies waiting to issue
       (8 idle cycles in 9 rounds before); an assertion that no close leads
       past the slot of a copy waiting to issue
