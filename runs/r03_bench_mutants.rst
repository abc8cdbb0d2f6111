R03: bench, coverage and mutants on the full RTL
================================================

``signoff run signoff/tigress_pb.toml --only bench`` and ``--only
mutants,coverage`` on the RTL and bench after the staging engines were
pipelined and two survivor cases were added.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   figures: bench_in_cells_per_cycle=1 bench_out_cells_per_cycle=1 bench_release_cycles=4
            bench_release_jitter_cycles=0 bench_far_cells_per_cycle=0.7567
   PASS  coverage     lines 99.45%, branches 99.06%
   PASS  mutants      28 of 30 caught, 19 of 20 in control logic

After the RTL timing round (commit 8482270) the draw moved with the code:

.. code-block:: text

   PASS  coverage     lines 99.35%, branches 98.68%
   PASS  mutants      29 of 30 caught, 19 of 20 in control logic

After the second timing round (commit e728493):

.. code-block:: text

   PASS  coverage     lines 99.50%, branches 99.02%
   PASS  mutants      29 of 30 caught, 18 of 20 in control logic

After the scheduler change that tests the issued slot against the slot in
service and the jump slot, ``u_sched.issue_before_jump`` inverted
(``tpb_sched.sv:355``) survived. The ``release`` run now ends with eight rounds
of late copies behind a backlog, and the mutant fails it:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     lines 99.43%, branches 98.61%
   PASS  mutants      29 of 30 caught, 18 of 20 in control logic

How the bench got here
----------------------

The first full runs passed only the workload. The faults found, in the order
they were fixed:

.. list-table::
   :header-rows: 1

   * - Found by
     - Fault
     - Fix
   * - rate-switch script
     - the staging-in engine overwrote a returned packet's head before the
       enqueue unit took it, so two packets shared one chain
     - hold the next packet's cells until the previous one is taken
   * - rate-switch script
     - the staging-out skid buffer overflowed while the ports were closed, and
       a cell was freed twice
     - the read credit needs open ports
   * - four-state reset script
     - ``stg_wr_last`` unknown after reset
     - masked with its valid
   * - bench, ``copies``
     - the tick drifted from ``now >> TICK_SHIFT`` after a change, so the
       staged epoch was one low
     - the tick is loaded from the time base
   * - bench, ``copies``, ``release``
     - the scheduler closed one slot a cycle, so the egress idled while copies
       were due and a quiet release took five cycles at ``TICK_SHIFT`` 0
     - a lookahead over empty slots, eight a cycle
   * - bench, ``staging``
     - far traffic ran at 0.44 cells a cycle
     - the staging engines were pipelined (0.757)

Several bench faults were fixed on the way: the memory-controller model matched
undefined bytes of short packets, the order check used ``now`` where the epoch
rule uses the service epoch, and the R5 and far-rate stimuli did not offer the
load they were meant to measure.

No run issued a copy into a slot that the jump over empty slots was about to
skip, so the hold on that jump went untested. In each new round at
``TICK_SHIFT`` 0, a backlog of one release holds the slot in service while the
tick runs on, and one-cell packets follow every other cycle, each released a
tick before the last. Their ticks have passed but lie ahead of the slot in
service, so each lands in a slot that the lookahead has already passed. A copy
that issues as the backlog slot closes must hold the jump. With the hold broken
the copy is left a lap behind the slot in service, and the idle check reports
it still waiting about 200 cycles after its release (6 of 8 rounds in the
mutant run).

Late appends to the slot in service keep it open while the egress waits between
them, so the idle check is held during each round and resumes 128 cycles after
its last packet, well inside the lap of 256 ticks.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can show it
   * - ``tpb_sram_desc.sv:16``, ``rst_n`` stuck at 1 in the macro enable
     - After a core reset every descriptor is free, and none is read before a
       write made after the reset. A write that slips in during reset leaves
       contents that power-up could also have left. A probe counted one such
       write in each run (three accesses in ``core_reset``), and the ports
       recorded every cycle of all ten runs identically with and without the
       mutant, and with all four descriptor macros overwritten at random at
       every reset.
   * - ``tpb_egress.sv:151``, ``start`` stuck at 1 in the copy-count load
     - The copy count is used only by the last-copy test in the cycle after a
       copy starts, when the register holds the value taken at the start edge
       whether or not it reloads in other cycles.
   * - ``tpb_bank.sv:173``, link-queue fairness bit stuck at 0 (before the
       timing round)
     - Without it an ingress link entry goes first, and a staging-in entry
       waits while bank 0's ingress queue is non-empty. The ingress avoids a
       bank whose queue holds more than two entries, so the wait is short. A
       probe measured the longest wait going from 7 to 14 cycles, with no
       change at the ports.
   * - ``tpb_bank.sv:135``, write-register fairness term stuck at 0 (after the
       timing round; line 143 after the fifth round)
     - Without it the ingress register is always written first when both write
       registers of a bank are full. The specification's bank arbitration said
       so, while the RTL alternates; the specification now states the
       alternation and its bound (a cell waits at most until the second
       reader-free cycle of its bank). A probe found the staging-in register
       first in 172 of 344 both-full cycles of bank 1 in ``staging``, and the
       longest staging-in wait going from 6 to 9 cycles with the mutant, with
       only one-cycle shifts of ready and valid at the ports, which the
       interface leaves free. A check of the bound inside the bank fails the
       mutant in a scratch build (20 errors in ``staging``), but the bench may
       not reach inside the design, and the mutants are run on a flattened
       netlist, so the check is not in the bench.
   * - ``tpb_sched.sv:527``, bit 29 of the lookahead tick stuck at 0 (after
       the second timing round; line 696 after the fourth round)
     - The lookahead's tick reaches bit 29 only after 2\ :sup:`29` ticks. The
       time base restarts at zero after every core reset and no register loads
       it, so the first carry with bit 29 set comes after 536,871,168 cycles.
       The bench simulates about 52,000 idle cycles a second, so one such run
       would take about 2.9 hours, against the bench's 40 seconds.

   * - ``tpb_enqueue.sv:819``, one propagate of the late test's carry tree
       stuck at 1 (after the sixth timing round)
     - The late test forms the sign of the release time less the previous
       ``now``, and this propagate covers bit 28. It changes the result only
       once ``now`` has bit 28 set, which takes 2\ :sup:`28` cycles after a
       core reset, since no port or register loads the time base. The bench
       simulates about 78,000 idle cycles a second, so one such run would take
       about 57 minutes. With both inputs of the late test offset by
       2\ :sup:`28` - 6144 in a scratch copy, the ``apb`` run's LATE counter
       check fails the mutant and passes the RTL.

The draw numbers the mutants afresh when the RTL changes. In the draw of commit
e82a413 the survivors are 18 (the descriptor macro enable), 93 (the write
register alternation), 104 (bit 29 of the lookahead tick) and 105 (the late
test's propagate at ``tpb_enqueue.sv:819``), the same four lines as above,
with 29 of 30 and 17 of 20 caught, coverage at 99.49% of lines and 99.02% of
branches.

After the sixth timing round three more mutants survived at first: the
scheduler's step test for a step of three and of five slots, each of which
costs one cycle at the next close, and one carry of the enqueue's far-list
offset. The ``release`` run now ends with 35 due copies after every step size,
which must leave on 35 consecutive cycles, and the ``staging`` run checks that
a packet released on a 32-epoch boundary is staged before a later one. All
three now fail:

.. code-block:: text

   ERROR now=10040: 35 due copies took 36 cycles with the last slot 6 ticks on
   ERROR now=9706: 35 due copies took 36 cycles with the last slot 4 ticks on
   ERROR now=21580: packet 929 of epoch 320 was staged at 20259, after packet 928 of epoch 335
   PASS  mutants      29 of 30 caught, 17 of 20 in control logic

Open
----

In one scratch run with every variable started at random (Verilator's
``+verilator+rand+reset+2``, seed 1), ``core_reset`` failed on the unchanged
RTL with the time base left at a random value; seeds 7 and 8 passed. This was
not investigated, and sign-off's gate simulation, which starts from random
values too, has not been run.
