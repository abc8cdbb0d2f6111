R17: port loads, and trial trees on R15's placement
===================================================

R15's tree missed setup by up to 130 ps at unit clock gates whose enables
followed a port (stg_rd_valid, stg_wr_ready, m_axis_tready) or the staging
epoch compare. The tree builder treated the 535 unit gates as macros with an
insertion delay of their own, grew two levels behind each gate, and delayed
the free registers' branch by four buffers (65 ps) to match, so each gate was
clocked about 155 ps ahead of the registers' mean:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clock_tree" for macros has 535 sinks.
   [INFO CTS-0011]  Clock net "core_clock_tree_regs" for registers has 9759 sinks.
   u_stage_in.entries[1].u_gate_beat.u_cell_clone31/CLK   clock at 321 ps
   bank[3].u_bank.si_entry_q[22]$_DFFE_PP_/CLK           clock at 477 ps
   stg_rd_valid -> ...u_gate_beat.u_cell_clone31/ENA     -130.4 slack

R17 (commit 98d4d16) gave the staging-in beat entries a gate enable formed from
registers, and load enables to the staging-out output and burst registers and
to the egress FIFO. R16, the calendar change of R29 alone, was stopped in
synthesis when R17 took its place. Four threads, ``make place``:

.. code-block:: text

   synth: cells 106801
   place: cells 106873
   place: setup_wns_slow_ps -105.8
   place: setup_tns_slow_ps -73201.0
   stg_wr_ready  -> u_stage_out   -105.8 ps   496 endpoints
   m_axis_tready -> u_egress       -74.2 ps   862 endpoints
   u_sched       -> u_sched        -44.6 ps   130 endpoints
   u_sched       -> u_calendar     -40.7 ps     9 endpoints
   u_sched       -> u_desc_store   -21.4 ps    18 endpoints

The calendar's registered non-empty bit took the scheduler's path into the
descriptor macros from -85 to -21 ps. The load enables did not work: a port's
ready reached 500 to 1,000 selects through four levels of buffers, from an
input budget of 470 ps. The output register and the FIFO went back to their
gates (R18), once the trial trees below showed that a gate that drives its
registers directly is clocked only about 30 ps ahead of them.

Trial trees
-----------

The tree builder alone, on R15's placed database, with the register arrivals
read at SS from a sample of every twentieth register (placement parasitics, no
repair, macros not yet hung on the tree):

.. list-table::
   :header-rows: 1

   * - Trial
     - Free registers (ps)
     - Gated registers (ps)
     - Unit gates, mean (ps)
     - Tree buffers
   * - A, as R15
     - 456 to 499
     - 436 to 499
     - 417
     - 3,647
   * - B, builder on the core clock only
     - 404 to 447
     - 376 to 491
     - 370
     - 1,554
   * - C, as B, 16 registers a gate, stronger switch cells
     - 363 to 406
     - 358 to 440
     - 348
     - 1,685
   * - D, as C, 12 registers a gate
     - 363 to 407
     - 363 to 465
     - 354
     - 1,791
   * - E, as C, and 20 um at most a gate
     - 364 to 408
     - 359 to 410
     - 353
     - 1,884

With the tree builder given only the core and APB clock nets, no subtree grows
behind a gate and no branch is delayed to match one. Groups of 16 registers
that were spread widely gave the late gated registers of C and D, which the
20 um bound on a group's half-perimeter removed (1,661 clones in place of
490). The ICGx4 and OR3x4 switch cells and a buffer at each clock port took
about 40 ps off every arrival. Trial E is the flow from commit 0d6e5ce on.
The spread of 51 ps is within the 80 ps skew limit, but 408 ps is still over
the 350 ps insertion limit.
