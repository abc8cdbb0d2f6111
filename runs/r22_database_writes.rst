R22: R20's finish with the extraction in a session of its own
==============================================================

R20's routed-database change extracted the wires before it wrote its
database, and extraction drops the router's patches (the small rectangles
that the detailed router adds for minimum area and end-of-line rules). Commit
decc904 moves the extraction into a session of its own, which writes no
database, and R20's routed-database change and finish were then run again on
R20's detailed route, with the RTL of e82a413 and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R22
   * - Patch rectangles in the final DEF
     - 12
     - 224,218
   * - GDS size
     - 190 MB
     - 205 MB
   * - ``signoff --only lvs``
     - fail (20 M2 shapes missing from the GDS)
     - pass

The lvs check passed on R22's GDS; its only failing item was the open-item
row of R20's miss, which is removed. The routing and drc checks of the same
run had not finished when the machine that held the run was shut down, and
their results were lost with its build folder, so whether the minimum-area
and corner-spacing markers of R20 are gone is not known. Both checks run
again on the next full pass.
