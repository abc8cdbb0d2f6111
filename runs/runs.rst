Runs
====

One row for each flow run that decided something. Slack is at the slow corner
in ``func400`` with ideal clocks and placement parasitics, unless the stage says
otherwise; after the clock tree it is with the built tree. Hold is the worst
hold slack at FF after the clock tree. A dash means the run did not reach that
measurement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2, cells)
   * - R01 trial synthesis
     - 8055f42
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 86,941
     - 10,944
   * - R02 first placement
     - 0b82e55
     - detailed placement
     - -2,086
     - -10,396
     - -
     - -
     - -
     - 102,536
     - 13,920
   * - R04 timing round
     - 8482270
     - detailed placement
     - -721
     - -645
     - -
     - -
     - -
     - 111,488
     - 16,342
   * - R05 timing round two
     - e728493
     - detailed placement
     - -490
     - -393
     - -
     - -
     - -
     - 107,579
     - 16,124
   * - R06 global route
     - 0b82e55 and edits
     - global route
     - -3,112
     - -
     - -
     - 0
     - -
     - -
     - -
   * - R07 first clock tree
     - 4bfa3e1 (RTL), a76731c (flow)
     - clock tree, hold repair stopped at 5% new cells
     - -608
     - -613
     - -134
     - -
     - -
     - 119,658
     - 17,718
   * - R08 timing round three
     - 3fe36b0 (RTL), c3e6b5d (flow)
     - clock tree, hold repair stopped at 5% new cells
     - -284 (placed), -1,241 (tree)
     - -120 (placed)
     - -90
     - -
     - -
     - 116,882
     - 17,804
   * - R09 timing round four
     - 7972f7a (RTL), 1d55884 (flow)
     - placement; clock tree cut off with its machine
     - -289
     - -78
     - -
     - -
     - -
     - 104,196
     - -
   * - R10 synthesis without the generic ABC pass
     - 7972f7a (RTL), 50eb6cc (flow)
     - clock tree, hold repair stopped at 5% new cells; look-ahead global route
     - -173 (placed), -1,363 (tree)
     - -34 (placed), -461 (tree)
     - -47
     - 49 (look-ahead)
     - -
     - 115,416
     - 17,784
   * - R11 fifth round, edge units
     - c7d9449
     - look-ahead global route; clock tree stopped
     - -236
     - -59
     - -
     - 0 (look-ahead)
     - -
     - 103,569
     - -
   * - R12 fifth round, core loop
     - 8ba487c (RTL), b3ae033 (flow)
     - clock tree stopped in setup repair
     - -124 (placed), -90 (tree, in repair)
     - -21 (placed)
     - -
     - -
     - -
     - 103,856
     - -
   * - R13 sixth round, core loop
     - a7b9133 (RTL), d27eeda (tree hook)
     - clock tree with hold repair
     - -52 (placed), -113 (tree)
     - -4.2 (placed), -5.1 (tree)
     - 0.0
     - -
     - -
     - 117,771
     - 18,119
   * - R15 seventh round
     - f7673c6
     - clock tree with hold repair
     - -85 (placed), -130 (tree)
     - -6.2 (placed), -7.6 (tree)
     - -10.2
     - -
     - -
     - 117,068
     - 18,041
   * - R17 port loads off the gates
     - 98d4d16
     - placement
     - -106
     - -73
     - -
     - -
     - -
     - 106,873
     - 16,347
   * - R18 placement with setup repair
     - 8d16fa5 (RTL), e7d5647 (flow)
     - detailed route, stopped in its third pass when the session ended
     - 0.0 (placed, -59 before repair), -92.7 (tree)
     - 0.0 (placed), -2.8 (tree)
     - -55.0
     - 0 (after the tree)
     - 60,982 (first pass)
     - 114,888
     - 17,795
   * - R19 staging-out ring
     - e82a413 (RTL), e7d5647 (flow)
     - placement
     - -0.4 (-59 before repair)
     - -0.0004 (-5.8 before repair)
     - -
     - -
     - -
     - 103,279
     - 16,084
   * - R20 first full pass
     - e82a413 (RTL), flow as named in runs/r20
     - GDS and a whole sign-off run (SIGNOFF FAIL: 19 checks pass, 8 open, 2 fail on stale open-item rows)
     - -0.4 (placed), -15.8 (tree), -103.6 (routed, extracted)
     - -0.0004 (placed), -0.98 (tree), -20.5 (routed)
     - 0.0 (tree), -92.2 (routed)
     - 0 (after the tree)
     - 61,926 (first pass), 13,096 (second), 3 (sixteenth)
     - 115,403
     - 17,898
   * - R21 repair on R20's routed database
     - e82a413 (RTL), 0ee35e2 and 4fe5074 (flow)
     - repair of the routed database; its detailed route stopped (2.1 million violations in the first pass)
     - -25.8 (repair's estimate, unrouted changes)
     - -
     - -56.1 (repair's estimate)
     - -
     - -
     - 117,511
     - -
   * - R22 R20's finish, extraction apart
     - e82a413 (RTL), decc904 (flow)
     - GDS of R20's route again; lvs passes, routing and drc results lost
     - -
     - -
     - -
     - -
     - -
     - 115,403
     - -
   * - R23 revised RTL, trial trees
     - adfb186 and 0a027c4 (RTL and synthesis), 2bc8fbb (flow)
     - clock tree and global route of the design with its tree; nine trial trees
     - -0.1 (placed), -108.5 (pass tree), -12.4 (trial tree T4)
     - -0.0001 (placed), -15.6 (pass tree)
     - -61.9 (pass tree), 0.0 (T4)
     - 4 (T4, 20 rounds)
     - -
     - 114,403
     - 17,890
   * - R24 rate switch under traffic
     - adfb186 (RTL), run at 326c317
     - RTL simulation (rate-switch script): 20 rate changes, narrowest core pulse 470.588 ps, 32,175 of 32,175 cells out, none lost or repeated
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R25 full pass of the frozen RTL (runs/r25_full_pass.rst)
     - 3f15eac (RTL 72bbf7d), empty build folder
     - finish (GDS), views; signoff slack, electrical, parasitics, corners
     - -185.2 (signoff, routed, extracted); -0.25 (global route); -19.1 (after the tree)
     - -41.1 (signoff); -0.0003 (global route)
     - -13.9 (signoff, FF)
     - 0 (route); 15 (groute-tree map)
     - 116 after the router's sixteenth pass
     - 116,924
     - 18,153
   * - R26 first closure pass (runs/r26_closure_pass.rst)
     - 36f88f4 (RTL 72bbf7d), empty build folder; routed repair off
     - finish (GDS); signoff slack, electrical, parasitics, corners, routing, drc, lvs, ir
     - -88.4 (signoff, routed, extracted); +0.002 (global route); -26.4 (after the tree)
     - -5.22 (signoff)
     - -7.2 (signoff, FF)
     - 0 (route)
     - 0 after the router's eighth pass; signoff routing and drc pass
     - 116,574
     - 18,084
   * - R26 whole sign-off run (runs/r26_whole_signoff.rst)
     - eb4514d (flow of 36f88f4)
     - whole ``signoff`` run on R26's layout and views: SIGNOFF FAIL, 22 checks pass
     - -88.4 (signoff)
     - -5.22 (signoff)
     - -7.2 (signoff, FF); -100.5 in ``func100`` after design review R51
     - -
     - 0; signoff drc, routing and lvs pass
     - 116,574
     - 18,084
   * - R27 tree for the port registers (runs/r27_tree_trial.rst)
     - 24c2b6e with the tree settings on (R26's placement)
     - global route with its repair
     - -22.5 (global route); -61.4 (after the tree)
     - -0.86 (global route)
     - met by 10.0 (global route)
     - 0 (route)
     - -
     - -
     - -
   * - Release 1.0 (runs/release_1_0.rst)
     - 41f114e (flow of 36f88f4, RTL 72bbf7d), clean clone, empty build folder
     - ``make signoff``: layout, views, whole ``signoff`` run (SIGNOFF FAIL on the record check only; 23 checks pass) and own checks
     - -88.4 (signoff)
     - -5.22 (signoff)
     - -7.2 (signoff, FF); -100.5 in ``func100``
     - 0 (groute-tree map)
     - 0; signoff drc, routing and lvs pass
     - 116,574
     - 18,084
   * - R28 gate enable trials (runs/r28_enable_trials.rst)
     - next-pass settings on 41f114e's flow (R26's placement)
     - trials A to D after the tree; D through the global route with its repair
     - -0.020 (D, global route); -30.1 (D, after the tree)
     - -2.98 (D, after the tree)
     - -2.1 (D, global route)
     - 0 (D, route)
     - -
     - 114,916 (D, after the tree)
     - 17,899 (D, after the tree)
   * - R29 grid trial (runs/r29_grid_trial.rst)
     - 41f114e, grid rebuilt on R26's routed database
     - ``signoff --only ir``: VDD 1.51%, VSS 1.80% (control 2.57%, 3.12%)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R30 full pass with the settings of R27 to R29 (runs/r30_full_pass.rst)
     - flow of da5779e (RTL 72bbf7d), empty build folder; routed repair off
     - finish (GDS); signoff pieces listed in the record
     - -286.7 (routed, the change's extraction); -2.5 (global route); -9.5 (after the tree)
     - -11.33 (flow's final report)
     - -26.1 (flow's final report, FF); -21.9 (global route)
     - 0 (route and groute-tree map)
     - 0 after the router's eighth pass
     - 116,961
     - 18,126
   * - R30's routed repair (runs/r30_full_pass.rst)
     - the same, with the three routed repairs on, on a copy of R30's build
     - routed-database change and its detailed route; not kept
     - -117.4 (the change's extraction)
     - -
     - -11.7 (FF)
     - -
     - 423 after the sixteenth pass of the change's route
     - 117,283
     - 18,160
   * - R31 full pass with R26's tree and the global route's slew hook (runs/r31_full_pass.rst)
     - flow of d8a7dab (RTL 72bbf7d), empty build folder on a new machine
     - global route; detailed route stopped in its first pass
     - -64.6 (global route, after the hook); -147.9 (a fresh global route of its database, probe); -5.0 (after the tree)
     - -0.03 (after the tree); -4.0 (fresh global route, probe)
     - met (after the tree); -1.5 (global route, after the hook); -4.5 (fresh global route, probe)
     - 0 (route and groute-tree map)
     - -
     - 113,953 after the tree
     - 17,765 after the tree
   * - R32 leaf balancing trial (runs/r32_leaf_balance_trial.rst)
     - flow of 41b49bd with CLOCK_LEAF_BALANCE_CELL set, on a copy of R31's build
     - tree stage and ``make groute-tree``; not kept
     - -7.7 (after the tree); -241.5 (global route, before its repair)
     - -0.03 (after the tree); -96.0 (global route, before its repair)
     - met (after the tree); -27.3 (global route, before its repair)
     - 0 (groute-tree map)
     - -
     - 115,432
     - 17,918
   * - R33 macro tap and upsizing trial (runs/r33_tree_trial.rst)
     - flow of dbe8fcb with CLOCK_MACRO_TAP_CELL and CLOCK_TREE_UPSIZE_CELL set (the settings added with its record), on a copy of R31's build
     - tree stage and ``make groute-tree``; not kept
     - -5.5 (after the tree); -245.0 (global route, before its repair)
     - -0.03 (after the tree); -42.0 (global route, before its repair)
     - met (after the tree); -29.7 (global route, before its repair)
     - 0 (groute-tree map)
     - -
     - 114,083
     - 17,782
   * - R34 full pass with resistance-aware layer assignment and less M2 in the global route (runs/r34_full_pass.rst)
     - flow of f1e7edc (RTL 72bbf7d), R31's build folder from its placement
     - global route; detailed route running at this record's commit
     - +0.4 (global route, after its repairs and the hook); -5.0 (after the tree)
     - -0.03 (after the tree); 0 (global route)
     - met (after the tree); +1.4 (global route)
     - 0 (route)
     - -
     - 113,953 after the tree
     - 17,765 after the tree
   * - R36 placement of the RTL revision's scheduler mends (runs/r36_revision_placement.rst)
     - 1ec1ded (RTL after 72bbf7d: 700f0a9, aa4426d, c6811cc)
     - placement; not kept
     - -138.0 (after the placement's repair); -444.6 (before it)
     - -14.0
     - -10.3 (FF, before the tree)
     - -
     - -
     - 107,882
     - 16,462
   * - R37 placement of the scheduler's scan on absolute group numbers (runs/r36_revision_placement.rst)
     - b89f174 (R36's RTL with 3e7d1dc, b89f174)
     - placement; not kept
     - -31.7 (after the placement's repair); -336.9 (before it)
     - -3.07
     - -10.1 (FF, before the tree)
     - -
     - -
     - 112,015
     - 16,923
   * - R38 placement of ae3130c, with the enqueue unit's waiting ring (runs/r36_revision_placement.rst)
     - ae3130c
     - placement; not kept
     - -100.0 (after the placement's repair); -300.4 (before it)
     - -35.06
     - -10.1 (FF, before the tree)
     - -
     - -
     - 115,022
     - 17,263
   * - R39 placement of the crossing formed from registers (runs/r36_revision_placement.rst)
     - ae3130c with 47d7930, 3f3db62 (merged at dc76899)
     - placement; not kept
     - 0.0 (after the placement's repair); -233.5 (before it)
     - 0.0
     - -10.1 (FF, before the tree)
     - -
     - -
     - 113,686
     - 17,158
   * - R40 full pass of the frozen revision (runs/r40_revision_full_pass.rst)
     - 81e6770
     - global route (stopped there: the RTL changed)
     - 0.0 (global route, after the hook); -21.7 (after the placement's repair); -93.7 (tree)
     - -1.38 (placed); -16.3 (tree)
     - +2.1 (global route); -10.1 (FF, before the tree); 0.0 (tree)
     - 0 (global route)
     - -
     - 114,222
     - 17,229
   * - R41 pass of the RTL frozen at 5887ec6 (runs/r41_revision_pass.rst)
     - 5887ec6
     - placement (the tree stopped: the RTL changed)
     - -75.3 (after the placement's repair); -369.2 (before it)
     - -99.9 (placed)
     - -10.1 (FF, before the tree)
     - -
     - -
     - 130,491
     - 19,237
   * - R42 pass of the RTL frozen at 16f0395 (runs/r42_revision_pass.rst)
     - 16f0395
     - clock tree (global route stopped twice in its setup repair, the second time at -52.2 after 1,990 moves: the RTL changed)
     - -68.2 (tree); -53.2 (after the placement's repair); -255.6 (before it)
     - -72.2 (tree); -37.8 (placed)
     - -41.9 (FF, tree, hold repair at its buffer limit)
     - -
     - -
     - 145,014
     - 21,343
   * - R43 pass of the RTL frozen at 3728160 (runs/r43_revision_pass.rst)
     - 3728160
     - clock tree
     - -83.4 (tree); -71.7 (after the placement's repair); -376.6 (before it)
     - -118.2 (tree); -91.4 (placed)
     - 0.0 (FF, tree, 7,952 hold cells); -10.1 (FF, before the tree)
     - -
     - -
     - 160,131
     - 23,590
   * - R44 pass of c3351cd, a registered queue front (runs/r43_revision_pass.rst)
     - c3351cd
     - placement (stopped there: c3351cd was taken back)
     - -154.6 (after the placement's repair); -444.3 (before it)
     - -322.3 (placed)
     - -10.0 (FF, before the tree)
     - -
     - -
     - 145,114
     - 21,544
   * - R45 pass of the RTL frozen at c247615 (runs/r45_revision_pass.rst)
     - c247615
     - clock tree (global route: no overflow; its repairs running at this row's commit)
     - -73.1 (tree); -71.0 (after the placement's repair); -461.2 (before it)
     - -90.6 (tree); -82.4 (placed)
     - 0.0 (FF, tree, 7,579 hold cells); -10.0 (FF, before the tree)
     - -
     - -
     - 158,275
     - 23,463
