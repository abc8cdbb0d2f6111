R33: macro tap buffers and upsized long tree nets (trial, not kept)
===================================================================

A trial of the tree stage on R31's placement (runs/r31_full_pass.rst): the
flow of commit dbe8fcb with two settings of the tree hooks that the commit
recording this trial adds, turned on,
``CLOCK_MACRO_TAP_CELL = BUFx12f_ASAP7_75t_SL`` and
``CLOCK_TREE_UPSIZE_CELL = BUFx16f_ASAP7_75t_SL`` (from level 2 down, nets
over 40 um), on a copy of R31's build at its placement, eight threads
(tree stage 32 min), then ``make groute-tree`` on that copy. Judged at the
global route, not routed in detail. The commit that records this trial
keeps both settings empty.

Why
---

R31's stage table on the global route's parasitics showed two causes on
the latest register's branch: its second-level net also carried four macro
clock buffers (fanout 8, 183.6 um, 35.1 fF, where the earliest branch's
took 45.8 um and 11.5 fF), and from the third level down its BUFx12f
buffers drove 106.5, 42.4 and 68.3 um (60.3, 43.2 and 43.7 ps) where the
earliest's drove 19.4, 6.8 and 11.2 um. The trial therefore

* fed the macro buffers of each tap net through one ``BUFx12f`` beside the
  net's driver, so that the tree net takes one pin in place of their wires
  (9 such buffers in the first pass of the macro tapping, 8 after its
  correction), and
* gave ``BUFx16f`` to each tree buffer from level 2 down whose net spans
  more than 40 um (29 buffers).

What the stages printed
-----------------------

.. code-block:: text

   clock: 29 tree buffers upsized to BUFx16f_ASAP7_75t_SL for nets over 40 um
   clock: 849 core registers sampled, mean arrival 368.7 ps at SS
   clock: 8 buffers feed the macro buffers of their tap nets
   clock: 4713 port registers below the tree, from -50.1 to 76.4 ps from the mean at SS, 645 over 5% of the period
   tree placement slow: 21201 registers, insertion 318.5 to 452.5 ps, mean 369.8, skew 134.0 ps
   tree groute slow: 21201 registers, insertion 334.5 to 473.0 ps, mean 383.2, skew 138.5 ps
   tree groute fast: 21201 registers, insertion 229.2 to 338.0 ps, mean 264.6, skew 108.8 ps
   groute_tree: setup_wns_slow_ps -245.0
   groute_tree: setup_tns_slow_ps -41968.9
   groute_tree: hold_wns_fast_ps -29.7

Against R31
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R31
     - R33 trial
   * - Port registers over 5% of the period, tree stage (estimate)
     - 812 (-49.1 to +87.7 ps)
     - 645 (-50.1 to +76.4 ps)
   * - Tree, placement estimate, SS
     - 318.1 to 459.8 ps, skew 141.8
     - 318.5 to 452.5 ps, skew 134.0
   * - Tree, global route's parasitics, SS
     - 325.7 to 462.9 ps, skew 137.2
     - 334.5 to 473.0 ps, skew 138.5
   * - Setup at SS after the tree's repair (estimate)
     - -5.0 ps
     - -5.5 ps
   * - Setup at SS on the global route, before its repair
     - -219.4 ps (TNS -37.3 ns)
     - -245.0 ps (TNS -42.0 ns)
   * - Hold at FF on the global route, before its repair
     - -26.1 ps
     - -29.7 ps

The latest register is the same (bank 0's ``in_data_q[336]``). Its
branch's steps from the second level down, R31 against R33: 44.9 and 44.4,
60.3 and 60.9, 43.2 and 41.5, 43.7 and 38.5 ps. The second-level net lost
its macro buffers (fanout 8 to 5) but kept 174.5 um and 31.5 fF of wire,
since its four tree loads span that far themselves, and the upsized buffers
gained 0.6 to 5.2 ps: those nets are slow by their wires' resistance, not
by their drivers. The first level's step, on the root net of 277.5 um and
58 fF from one trunk buffer, was 68.7 ps in R31, 103.5 in R32 and 81.7 in
this trial, on the same net and loads: the root net's route alone moves the
latest register by 35 ps between global routes of one placement. Neither
setting is kept. The next change to the tree must shorten the wires
themselves: the root net split among buffers along an even path to each
first-level buffer, and the upper levels on wider, less resistive metal.
