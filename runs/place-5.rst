Run 5: placement of the committed reach-24 RTL
==============================================

Run 5 is ``make place`` on commit d534b9d (the RTL of 7d55c24 and a site
plan made again for its netlist), 6 threads, from a floorplan of
2,328 x 1,455 um::

   detailedplace__timing__setup__ws    0.700008
   detailedplace__timing__setup__tns   0
   detailedplace__timing__hold__ws    -0.579687
   detailedplace__design__instance__utilization  0.608815
   detailedplace__timing__drv__setup_violation_count  0

``make check-floorplan`` passed every item on this database, and
``signoff run --early`` passed lock, sdc, constrained and exceptions in both
modes on its global placement. Setup has 0.70 ns of margin before the clock
tree. Hold is repaired after the tree.

Not run: clock tree, routing and every check after them.
