R21: repair on the routed database of R20
==========================================

The routed-database change with its repairs turned on (commit 0ee35e2; the
stage split in two at commit 4fe5074), run on a copy of R20's build, so that
R20's own database, GDS and sign-off stand unchanged. Eight threads for the
repair, ``make eco`` and ``make eco-route``. The RTL is that of e82a413.

Repair
------

On R20's routed database, with the wires extracted and read for each corner,
in 25 minutes (``make eco``): slew and capacitance, then setup at SS, then
hold at FF with a 10 ps margin and the HB cells free. The stage's own lines:

.. code-block:: text

   eco: before setup_wns_slow_ps -103.6
   eco: before hold_wns_slow_ps -61.4
   eco: before setup_wns_fast_ps 85.4
   eco: before hold_wns_fast_ps -92.2
   [INFO RSZ-0034] Found 142 slew violations.
   [INFO RSZ-0039] Resized 12 instances.
   [INFO RSZ-0038] Inserted 107 buffers in 141 nets.
   [INFO RSZ-0094] Found 1036 endpoints with setup violations.
          0* | ... |  -80.353 | ... | 1036 | u_sched.stg_rq_epoch\[1\]$_SDFFE_PN1P_/D
       final | ... |  -25.836 | ... |   27 | u_egress.entries\[1\].u_gate_fifo.u_cell_clone44/ENA
   [INFO RSZ-0051] Resized 403 instances: 87 up, 0 up match, 0 down, 316 VT
   [INFO RSZ-0049] Cloned 8 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1832 endpoints with hold violations.
          0 | ... | -92.236 | -20386.180 | bank[0].u_bank.in_data_q[481]$_DFF_P_/D
      final | ... | -56.127 |  -2690.054 | u_stage_in.entries[0].data_q[362]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1992 hold buffers.
   eco: new_cells 2108
   eco: changed_cells 2442
   eco: rerouted_nets 5065

These figures are the repair's own: the changed nets have no wires, and the
resizer times them without parasitics (EST-0027), so they are optimistic.
Setup repair took the worst endpoint from -80.4 ps (after the slew buffers)
to -25.8 ps, mostly by swapping cells to a faster threshold (316 of 403).
Hold repair stopped at -56.1 ps at FF with 1,992 delay cells, well inside its
share of 5%: the endpoints left are the staging-in entries fed from
``stg_rd_data``, where a delay cell would break setup. Those paths miss hold
because the routed tree clocks those registers late against the mean arrival
that the port budget counts from (runs/r20, clocks), which a repair of the
data path can't undo. Legalizing moved only the 2,442 new and resized cells (the others were
locked), by at most 21 um, and added 0.15% to the placement's wire length.

Detailed route of the change
----------------------------

The stage saves its database after the incremental global route
(5_eco_repaired.odb, with the guides of the 5,065 changed nets; all 5,065
were found with guides and without wires), and ``make eco-route`` routes them
in detail. It did not end:

* In one session with the repair, beside the sign-off run of R20, the router
  was stopped by the kernel's out-of-memory killer at 39.6 GB in its first
  pass.
* In its own session on four threads, after 28 minutes of pin access, the
  same at 46.1 GB, 10% into its first pass.
* On eight threads with 40 GB of swap: 13 minutes of pin access, then

  .. code-block:: text

     Completing 10% with 0 violations.        elapsed time = 00:05:25, memory = 26932.16 (MB)
     Completing 20% with 2122638 violations.  elapsed time = 00:21:38, memory = 34372.31 (MB)
     Completing 30% with 2287925 violations.  elapsed time = 00:25:19, memory = 30462.05 (MB)
     Completing 40% with 2287925 violations.  elapsed time = 00:36:19, memory = 33431.54 (MB)

  with 1,340 warnings that a marker could not be widened. R20's whole first
  pass, routing every net, had 61,926 violations, so this route was stopped.

Why the router finds two million violations on a design where only 5,065 nets
lack wires is not found. The next try is the one that 'signoff help closing'
gives for an ECO on a routed block: take the wires off every net, keep the
guides, and route again (on this design, about the time of R20's detailed
route). The repaired database is not routed, so R20 stays the routed design,
and R21 gives no sign-off figures.

Run on the machine beside R20's whole sign-off run. The lines above are
excerpts of the stage logs 5_4_eco.log and 5_5_eco_route.log of the copy of
the build; the copy was then used to rebuild R20's routed-database change and
finish with the repairs off (commit 67435cd), which overwrote the repair
log.

Rebuild with the repairs off
----------------------------

With the repairs off again (commit 67435cd, the committed setting), the two
stages and the finish on the same copy of R20's build gave R20's figures and
layout: ``eco: before setup_wns_slow_ps -103.6``, ``hold_wns_fast_ps
-92.2``, no net to route, 18 nets renamed, ``final: cells 115403``; the final
DEF equals R20's line for line, and ``strmcmp`` finds no difference between
the two GDS files (they differ only in the bytes of their time stamps). The
two stages and the finish took 29 minutes on eight threads.
