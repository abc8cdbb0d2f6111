R27: a tree for the port registers, judged at global route
=========================================================

R26's whole run fails the clocks check on the port registers: 405 of 4,723
arrive more than 47.1 ps (5% of the period) from the registers' mean at SS,
the worst 87.7 ps late, and eight arbiter clock pins see 130.8 ps of slew
behind a leaf net of 77.5 um. This trial rebuilt R26's tree from R26's
placement (3_place.odb of 36f88f4) and judged it after the tree and at global
route, without a detailed route.

Cause
-----

A stage-by-stage listing of the latest and earliest registers on R26's
placement (a probe on the tree, placement estimate, SS) showed two causes:

* The hook's tree cuts each level into groups of equal sink counts, and a
  unit gate clone counts as one sink though it stands for up to 16
  registers. Leaves of clones therefore spread over up to 82 um where leaves
  of registers spread over 10 um, and their nets arrived 40 to 65 ps after
  their buffers. The ingress, staging-in and staging-out registers, behind
  clones along the die's edges, came 70 to 88 ps after the mean.
* Registers on a leaf take their clock straight from it, one gate delay
  ahead of the registers behind the clones, so ungated registers arrived
  about 50 ps before the mean.

Changes
-------

Three settings of the tree hook, each off unless set
(``flow/scripts/clock_core_tree.tcl``):

* ``CLOCK_TREE_WEIGHTED``: each level's groups hold equal numbers of
  registers, a clone counting for the registers behind it.
* ``CLOCK_TREE_LEAF_SPAN``: a leaf that would span more than this many um is
  cut into leaves of their own under the same parent, so the number of
  buffers from the trunk to a register does not change.
* ``CLOCK_TREE_REGISTER_CELL``: the registers of a leaf take a buffer of
  their own in place of the clones' gate delay (an existing setting, off
  since R23).

The global route's repair also aimed 20% under the slew and capacitance
limits (``GROUTE_SLEW_MARGIN``), since R26's extracted wires put 174 pins
over the slew limit that this repair had met on its estimate. The tree stage
now reports the port registers against the mean.

Trial trees
-----------

Each tree was built on R26's placement and timed on the placement estimate
before any repair, in a session of its own:

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree buffers
     - Registers, SS (ps)
     - Port registers over 47.1 ps
     - Worst port register, late
   * - R26 (fanouts 4 4 4 4 2)
     - 852
     - 311.7 to 439.3, mean 362.8
     - 675
     - 76.5
   * - weighted groups
     - 852
     - 328.4 to 470.0, mean 369.2
     - 259
     - 69.1
   * - weighted, register buffers (BUFx4)
     - 1,191
     - 343.3 to 470.9, mean 387.8
     - 140
     - 68.0
   * - weighted, register buffers, leaves of 30 um at most
     - 1,300
     - 344.1 to 446.0, mean 387.5
     - 133
     - 51.9
   * - weighted, register buffers, leaves of 20 um at most
     - 1,540
     - 345.5 to 443.8, mean 386.4
     - 128
     - 57.4

The counts take in about ten registers of the clock switch, which lie ahead
of the tree. The last tree went through the tree stage (``make cts``) and the
global route with its repair (``do-5_1_grt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R27
   * - Port registers over 47.1 ps, global route, placement estimate
     - 580 (ingress 233, staging-out 195, staging-in 132)
     - 108 (staging-out 59, staging-in 29, ingress 20)
   * - Port registers from the mean
     - -50.9 to +88.5 ps
     - -45.7 to +71.0 ps
   * - Register arrival at SS, global route
     - 317.5 to 458.6 ps (p5 321.8, p95 432.5)
     - 351.9 to 469.7 ps (p5 368.3, p95 440.8)
   * - Setup at SS after the tree's repair
     - -26.4 ps, TNS -0.65 ns
     - -61.4 ps, TNS -4.44 ns
   * - Setup at SS after the global route's repair
     - +0.002 ps
     - -22.5 ps, TNS -0.86 ns, 92 endpoints
   * - Hold at FF after the global route's repair
     - met by 3.3 ps
     - met by 10.0 ps (426 delay cells)
   * - Hold cells after the tree
     - 6,104
     - 6,117
   * - Global route
     - no overflow, 1,820,252 um
     - no overflow, 1,831,882 um
   * - Slew buffers of the global route's repair
     - 110 on 74 nets
     - 344 on 222 nets

The tree takes the port registers over the limit from 580 to 108 and the
worst from 88.5 to 71.0 ps, and the spread of the registers from 141 to
118 ps, for 11 ps more insertion at the latest register. It costs setup at
the clock gate enables: the worst endpoints after both repairs are the
enables of the egress FIFO's clones, on the path from ``m_axis_tready``
(input budget 40% of the period from the mean) through five levels of the
enable's buffer tree, because the clones are clocked about 107 ps before the
mean and the register buffers moved the mean 27 ps later. Without the
register buffers the early ungated registers would pull the mean back, which
the second row of the trial table shows costs port registers.

Not done
--------

No detailed route or sign-off run was made of this tree, so its routed port
skew, hold cells on the input paths and setup are unknown. The settings stay
off in the committed flow. The next pass
needs them together with a cure for the egress enable path (a later tap for
the clones whose enables come from ports, or the ready input taken off the
gate's enable as design review R28 did for the output gate).
