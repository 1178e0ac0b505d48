Release 16: signoff --release on run 16's layout
================================================

``signoff run signoff/jsf.toml --release --out build/signoff-release -j 6``
on a checkout of commit fd31855 whose build folder is run 16's, so that it
judged run 16's ECO layout (variant ``eco2``) and compared the lock. It ran
while ``make signoff``'s own sign-off run of the same layout was still
going, before that run had recorded its figures, so the record check
compared against run 15's figures and failed on them. In release mode the
DRC check leaves the kit's extra rules out (590 rules), and the plain run
keeps them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   17 of 19 items passed, 280 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21646/X 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place21646/X 300.2 fF (at most 300)
   PASS  slack        39 of 39 items passed, 282 s
   PASS  lvs          10 of 10 items passed, 645 s
   PASS  drc          3 of 3 items passed, 702 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 742 s
   PASS  ir           2 of 2 items passed, 845 s
   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.61749, recorded as 0.11348 (within 0.167)
           fail wire_length_um: 3.8402e+06, recorded as 3.6476e+06 (within 7.3e+04)
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0152e+06 wire_length_um=3.8402e+06 power_mw=93.611 period_ns=8.333 setup_slack_ns=0.61749 hold_slack_ns=0.04
   SIGNOFF FAIL jsf (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, among them design, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions
and goals (the die area goal of at most 3,471,300 um2 at 3,471,263 um2).
