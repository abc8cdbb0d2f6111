R29: a denser M8 grid, judged by signoff's ir check on R26's layout
===================================================================

R26's VSS drop fails at 3.12% against 3% at the reference-count macro on the
south edge. Its ir/VSS.current.csv showed the macro's current rising to M8
through two via stacks (design review R50), and a count of the grid's
M7-to-M8 vias over that macro on the floorplan gives eight for VSS against
fifteen for VDD: the 28 um tall macro meets only two VSS straps of M8, since
each net has an M8 strap every 12.288 um (two lane periods) and the first VSS
strap stands 9.2 um above the macro's lower edge.

The grid script can now give M8 a strap of each net every lane period
(``PDN_M8_PERIODS = 1``) at a width of its own (``PDN_M8_WIDTH``), which
doubles the M5-to-M8 stacks wherever the macros' and the core's M5 straps
cross M8.

What was run
------------

A layout with that grid needs a new full pass. To judge the grid first, the
grid of R26's final database (rebuilt by the release run at 41f114e) was torn
down and built again with ``pdngen -ripup`` and the grid script, in two
copies, and each copy was judged by ``signoff run --only ir`` from a clone at
41f114e whose build folder held it:

* control: the committed settings (two periods, 2 um);
* trial: one period, 2 um.

The signal wires stay as they are, and pdngen leaves out the vias that they
obstruct, so both copies have fewer stacks than a grid built before routing
would: over the reference-count macro the control has six VSS stacks where
R26 has eight, and the trial fourteen. The control reads R26's own figures,
so the method does not move the drop by itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - R26, whole run at eb4514d
     - 2.57%
     - 3.12%
     - reference-count macro (176.98, 16.08 um)
   * - control (two periods), rebuilt on R26
     - 2.5691% (18.0 mV)
     - 3.1193% (21.8 mV)
     - reference-count macro, both rails
   * - trial (one period), rebuilt on R26
     - 1.5106% (10.6 mV)
     - 1.8027% (12.6 mV)
     - VDD at the reference-count macro; VSS at a tree buffer
       (175.34, 153.90 um)

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 830 s                     (control)
   FAIL  ir           2 of 3 items passed, 820 s                     (trial)
         fail pending/*: nothing fails under the pending row tigress_pb:ir: remove the row

The trial passes both rails with 1.2 points to spare; its only failure is the
pending row that no longer has a miss to cover.

Not done
--------

The trial's grid was not routed: its extra stacks take M6 and M7 room in the
free spans between the lane stripes, and the kit's deck has not seen M8
straps 1.07 um apart. The setting stays off in the committed flow until a
full pass routes it and passes the drc check; the pending row stays until
then.
