Run 4: placement after the input-path fix, reach 24
===================================================

Run 4 placed a snapshot of the RTL shortly before commit 7d55c24 at the chosen reach of 24, with the
slice registers fixed from a site plan made for that netlist, on 4 threads::

   detailedplace__timing__setup__ws    0.174994
   detailedplace__timing__setup__tns   0
   detailedplace__timing__hold__ws    -0.794659
   detailedplace__design__instance__utilization  0.61116

Setup went from -1.01 ns (run 3) to +0.17 ns, inside the target of -0.42 ns
for this stage. The 0.17 ns of margin is small against what the clock tree
and routing will cost, so the next stage starts from the worst paths of this
run. Hold is repaired after the tree.

Not run: clock tree, routing and every check after them.
