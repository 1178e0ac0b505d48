Run 10: global and detailed routing
===================================

Run 10 is ``make final`` on the netlist, floorplan, placement and clock tree
of commit 9b42a1e (RTL of 7d55c24), with the routing settings of commit
7ef1b1c, 8 threads. Runs 7 to 9 (``runs.rst``) stopped in global routing and
decided the settings that this run uses.

Floorplan and global routing
----------------------------

Scratch global routes on the placement of run 7 found two causes of the
overflow that stopped run 6:

* The global router closes its top routing layer over a macro whose
  obstructions reach the layer below. With Metal5 on top it kept about a
  fifth of Metal5 over the SRAMs (original Metal5 resources 820,102 with the
  SRAMs in place against 1,143,350 without them, no supply wires in either),
  so the nets that cross the strip overflowed. The flow now routes globally
  with TopMetal1 as the top layer under a die-wide routing blockage.
* The channel mouths carried up to 366 nets against about 200 vertical
  tracks at 80 um.

Overflowing edges in scratch global routes on placements of the run-6
netlist (the 80 um one with the earlier SRAM grid of Metal5 stripes):

=======  =============  =========================  ===================
channel  Metal5 on top  TopMetal1 blocked on top   after 30 iterations
=======  =============  =========================  ===================
80 um    59,144         25,244                     not run
150 um   29,293         5,375                      24
165 um   27,185         3,863                      10
=======  =============  =========================  ===================

The first two columns are before rip-up; the last is with TopMetal1 blocked
on top.

Run 7 then ended global routing with 18 overflowing edges, all over the SRAM
east of the third channel, and a scratch route with 90% of Metal5's tracks
(was 85%) ended with none. Runs 8 and 9 reached no overflow but stopped in
antenna repair after global routing (GRT-0232 after 915 diodes, with five
rounds and with one), so antennas are now repaired after detailed routing
only.

Detailed routing
----------------

Detailed routing took 47 minutes on 8 threads and ended its 64 iterations
with 27 shorts on Metal5, all between signal nets over the SRAMs. Antenna
repair then found 522 violations and needed three rounds (923, 32 and 11
diodes, each followed by a detailed route), after which ``check_antennas``
reported none. Its first attempt stopped on a diode for the trunk net
``clock_h2_0_net``, which was dont_touch (ODB-0373); the flow now lifts
that flag before detailed routing. The GDS merge first failed because the
SRAMs' GDS was not streamed in (fixed in ``flow/config.mk``).

===============================  =========================================
item                             run 10
===============================  =========================================
global routing overflow          0 (50 iterations allowed)
global route wire length         4,913 mm
detailed route wire length       4,022 mm, none on TopMetal1
router violations                27 Metal5 shorts after detailed routing
standard-cell area               0.99 mm2 (design area 2.19 mm2 with the
                                 SRAMs, 65% of the core)
===============================  =========================================

Sign-off
--------

``signoff run signoff/jsf.toml --record -j 13`` on the final database and
GDS of run 10. The table gives each check that failed; every other check
that ran passed. Its crossing entries were added after this run; a
``--only crossings`` run with them passed (7 of 7 items).

==========  ===========================================================
check       result
==========  ===========================================================
crossings   67 crossings had no entry (entries added afterwards)
slack       setup in func at slow: -0.455 ns, 26 of 18,797 endpoints,
            worst ``u_ctrl.consume`` to ``u_codesched.queued[11]``;
            every hold item and the other corners and modes passed
electrical  fanout of 32 on the tree builder's first buffers under the
            taps (limit 8), 21 ``capture`` outputs over 300 fF at slow,
            49 slew misses at slow, one SRAM input slew at typ and fast
routing     4 Metal5 shorts between signal nets over the SRAMs
lvs         the same shorts
rtl         18 of 8,582 registers' next states differ from the RTL
            (``u_codesched.deadline[18:]`` and others); 10 RTL
            registers, such as ``pixel_window[100:103]``, have no
            partner in the netlist
==========  ===========================================================

The verdict was SIGNOFF FAIL with 23 checks passed, among them DRC (the
kit's deck found nothing), clocks, parasitics, corners, constrained,
exceptions, sdc, power (90.8 mW, of it 35.6 mW in the clock), IR drop
(0.35%, 4.19 mV), antenna, equivalence with the synthesised netlist,
structure, gate-level simulation, placement, macros, grid and goals. Hold
slack was +0.072 ns at slow, +0.043 ns at typ and +0.002 ns at fast in both
modes; setup +1.699 ns at typ and +2.784 ns at fast in func, and +5.755 ns
at slow in shift. The figures are in ``runs/signoff.csv``.

Own checks on the same database:

* ``make scan-flush``: passed on ``6_final.v``.
* ``make check-clock`` on sign-off's parasitics: ``clk`` 2.847 ns of
  insertion and 0.433 ns of skew at slow, 1.857 / 0.268 ns at typ,
  1.360 / 0.266 ns at fast, the same in both modes; ``ring_clk`` at most
  1.170 / 0.128 ns. Insertion misses 2.7 ns at slow: failed.
* ``make check-slices``: every one of the 3,616 slice registers is on its
  planned site and orientation, but 48 of them (``u_pixwin.row_pairs``)
  are no longer FIXED after the flow's repairs: failed.

.. image:: route-10.png

The picture is the final GDS (``scripts/gds_picture.py``): Metal2 blue,
Metal3 green, Metal4 orange, Metal5 red, TopMetal1 dark.
