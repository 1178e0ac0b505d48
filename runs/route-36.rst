Run 36: release 1.3's first make signoff
========================================

Run 36 is one ``make signoff`` on a fresh clone of commit f9ccfd9, with an
empty home and only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, at the Makefile's 8 threads. Its build folder began as a
copy of run 35's flow folder. Run 35 was the same call on a fresh clone of
commit f10c37b with an empty build. It was stopped in detailed routing to
take the antenna repair of the pass that routes violations again. The two
commits differ in ``flow/drt_post.tcl`` and documents only, so the keys of
synthesis to global routing were equal and those stages were not run again.
Runs 35 and 36 shared the machine with runs 30 and 37 and with tests of
``flow/drt_post.tcl`` on release 1.1's layout.

Sign-off ended SIGNOFF FAIL. Timing, clock, power and the views meet release
1.3's targets, and the flow's layout is not clean: one Metal5 short, one
antenna net, two slew misses and four hold misses at fast. Release 1.3 is
therefore not declared, and release 1.2 stays the release.

Stages
------

``python3 scripts/release_figures.py`` on the call's build folder, from run
35's start. Detailed routing ran its 64 iterations once, then three
antenna rounds and three passes that route violations again, each with the
machine shared.

===================================  ===========  ==========
stage                                ended (UTC)  time
===================================  ===========  ==========
synthesis                            11:29:27     1 min
floorplan, macros, grid, slices      11:30:09     1 min
global placement, scan stitching     11:33:54     4 min
repair and detailed placement        11:36:16     2 min
clock tree and repair                11:39:11     3 min
global routing and repair            11:45:11     6 min
detailed routing and antenna rounds  14:05:05     2 h 20 min
fill, final report, GDS              14:08:23     3 min
LEF of the views                     14:08:28     0 min
signoff run --record                 14:47:52     39 min
make check-clock                     14:48:33     1 min
make check-slices, make scan-flush   14:50:15     2 min
make xcheck                          14:50:24     0 min
make check-floorplan                 14:50:35     0 min
make views                           14:54:33     4 min
whole call                           14:54:33     3 h 26 min
===================================  ===========  ==========

Verdicts
--------

``signoff run signoff/jsf.toml --record``:

.. code-block:: text

   SIGNOFF FAIL jsf (not signed off): 25 passed; failed: routing, antenna, lvs, slack, electrical, goals; not applicable: frozen, levels, record

``rebuilt`` passed: the LEF just built equals ``views/jsf.lef``, release
1.2's (SHA-256 51ad8465...). ``faults`` passed: the bench rejects release
1.1's RTL. Our own scripts: CLOCK PASS, RESET TREE DONE, PASS slices,
scan-flush PASS (names: all 8,428 bus bits escaped), XCHECK PASS, VIEWS PASS
(models within 0.0027 ns of the block). CHECK FLOORPLAN failed on
macro_order, since it traced a macro's ``bist_men`` input through six cells
only and the BIST hold delay puts more in front of SRAM 7. With the trace
at 24 cells (commit b3b5fd2) it passes on this layout.

Targets
-------

Figures at slow unless named. Release 1.0's figures are on Liberty revision
0.1.3.

=========================================  ==============  ==============  ==============
target                                     release 1.0     release 1.2     run 36
=========================================  ==============  ==============  ==============
setup WNS, at least +0.50 ns (goal)        +0.702 ns       +0.241 ns       +0.701 ns
hold WNS, at least +0.020 ns (goal)        +0.036 ns       +0.027 ns       -0.017 ns
power, at most 96.6 mW (goal)              93.90 mW        94.72 mW        84.83 mW
clk insertion, at most 2.55 ns             2.545 ns        2.622 ns        2.419 ns
clk skew, at most 0.45 ns                  0.387 ns        0.415 ns        0.319 ns
no failing layout item, no repair round    repair rounds   repair rounds   5 items fail
LEF equal to release 1.2's                 equal           equal           equal
slice sites as in release 1.2              as planned      as planned      as planned
reset root net load                        not measured    250.9 fF        18.6 fF
one naming form in the scan list           one             mixed           one
=========================================  ==============  ==============  ==============

By mode and corner (ns):

======  =========  ==========  =========  =========
mode    corner     setup WNS   hold WNS   clk insertion / skew
======  =========  ==========  =========  =========
func    slow       +0.701      +0.208     2.419 / 0.319
func    typ        +2.667      +0.070     1.636 / 0.266
func    fast       +3.280      -0.017     1.173 / 0.232
shift   slow       +5.678      +0.208     2.419 / 0.319
shift   typ        +6.696      +0.070     1.636 / 0.266
shift   fast       +7.282      -0.017     1.173 / 0.232
======  =========  ==========  =========  =========

``ring_clk``: 1.093 / 0.157 ns at slow, 0.700 / 0.101 typ, 0.471 / 0.070
fast. Worst clock pin slew 0.093 ns. IR drop VDD 0.25% (3.01 mV), VSS 0.20%
(2.39 mV). DRC 0 (862 rules), LVS one short (below), 46,974 placed cells,
cell area 0.975 mm2 against release 1.2's 1.027 mm2, clock power 29.46 mW
against 38.78 mW. The reset tree of ``clk``: root net
``g_memory[0].u_sram.rst_n`` 18.6 fF, largest net ``net21089`` 232.4 fF
(an sg13g2_buf_16), 611 reset pins. ``ring_clk``: root 19.5 fF, largest
110.7 fF.

The worst setup path is SRAM 6's read into ``capture[423]`` (+0.701 ns).
No BIST input is among the four worst setup paths.

Misses
------

* Routing and LVS: one short on Metal5 over SRAM 7, ``net20758`` to
  ``net24165`` at (1,074.2, 1,333.9) um. The router's own count after its
  first 64 iterations was 27, and in the report of one antenna round all
  34 were Metal5 shorts over the SRAMs, 17 of them on the BIST input trunk
  nets, which cross two macros at the height of the pairs' pins.
  The three passes that route the nets of the violations again, on their
  old guides, ended at 38, 39 and 40. Run 30, the flow of release 1.2 on
  the same RTL, ended its detailed routing at 1 violation and passed
  sign-off's routing check. The trunks are the cause to remove. Run 37,
  which moved them below the macros, overflowed global routing in the
  channels (``trials-1.3.rst``).
* Antenna: ``net24527`` on Metal2 at SRAM 0's ``A_DIN[59]``, ratio 746.6
  against 200. The third pass routed it again and nothing repaired
  antennas after that pass (the flow's own count: 1 net).
* Slew: SRAM 0 and SRAM 1 ``A_DIN[49]`` at 0.666 and 0.663 ns against
  0.595 ns at slow. The flow's last estimate on the final global routes
  found no slew violation, and we have not yet compared that net's global
  and detailed routes.
* Hold at fast: four scan paths between queues of ``u_lhc`` under
  different clock gates, worst ``u_lhc.g_queue[2].queue[75]`` to
  ``u_lhc.g_queue[6].queue[35]/SCD`` at -0.017 ns. The capture clock
  arrives 0.26 ns after the launch clock there (1.166 against 0.908 ns),
  and no hold cell stands on the Q to SCD net, since the flow's estimate
  read the path at its 0.05 ns margin.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           2d3cdcb39915b2667037a758dc0915d776d9fa9f27fa71ac6a80ae40cc60a9fd
base/6_final.gds           a9fe15d5682f4cfb9b20f6257c9e2827e091bcb945e3cfd5e44d838d40277800
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
=========================  ================================================================

The layout picture is ``route-36.png`` (``scripts/layout_picture.py`` on
the flow's ``6_final.odb``).
