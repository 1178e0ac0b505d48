Run 40: release 1.3's second make signoff
=========================================

Run 40 is one ``make signoff`` on a fresh clone of commit e22a0bb, with an
empty home and only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, at the Makefile's 8 threads. Its build folder began as a
copy of run 39's flow folder (``trials-1.3.rst``), whose content keys of
synthesis to global routing were equal in the clone, so those stages were not
run again. It carries the fixes that the specification derives from run 36
(Estimates and margins, Setup and hold margins): SRAM supply stacks of one
row of cuts, registers kept at their size from the placement's repair on,
hold repaired to 0.13 ns, slew on the final global routes repaired to 40%
inside its limit, and up to four passes after the antenna rounds that route
violations and antenna nets again.

The flow's layout came out clean. Sign-off found no short, no open, no
antenna net, no slew, capacitance or fanout miss, DRC 0 and LVS clean, and
setup, power and clock meet release 1.3's targets. It ended SIGNOFF FAIL
for two reasons only: six rows of ``signoff/pending`` had nothing failing
under them, and hold at fast was +0.017 ns against the goal of +0.020 ns.
Release 1.3 is therefore not declared on this run. Commit 7cccfc4 removes
the rows and repairs hold to 0.18 ns (run 41).

Stages
------

``python3 scripts/release_figures.py`` on the call's build folder, from run
38's synthesis. Detailed routing ended its first 64 iterations at 0
violations after about 14 minutes, where run 36 took about 1 h 30 min and
ended at 27; two antenna rounds (38 and 6 diodes) then left no antenna net
and no violation, so no pass routed anything again.

===================================  ===========  ==========
stage                                ended (UTC)  time
===================================  ===========  ==========
synthesis                            15:40:21     4 min
floorplan, macros, grid, slices      15:40:56     1 min
global placement, scan stitching     15:43:38     3 min
repair and detailed placement        15:45:44     2 min
clock tree and repair                16:05:03     19 min
global routing and repair            16:10:07     5 min
detailed routing and antenna rounds  16:33:53     24 min
fill, final report, GDS              16:36:30     3 min
LEF of the views                     16:36:33     0 min
signoff run --record                 17:08:25     32 min
make check-clock                     17:08:55     0 min
make check-slices, make scan-flush   17:10:06     1 min
make xcheck                          17:10:08     0 min
make check-floorplan                 17:10:18     0 min
make views                           17:13:51     4 min
===================================  ===========  ==========

The clock tree and global routing times include the waits between runs 38
and 39 in their clone. The call itself ran from 16:13:55 to 17:13:51 UTC
and exited with status 2.

Verdicts
--------

``signoff run signoff/jsf.toml --record``:

.. code-block:: text

   SIGNOFF FAIL jsf (not signed off): 25 passed; failed: routing, antenna, lvs, slack, electrical; open: goals; not applicable: frozen, levels, record

Each failed group failed on one kind of item only: "nothing fails under the
pending row ...: remove the row", for ``jsf:routing:shorts``,
``jsf:routing:rules/Short/Metal5``, ``jsf:lvs:shorts``,
``jsf:antenna:nets``, ``jsf:electrical:slew/*/*`` and
``jsf:slack:hold/*/fast_1p32V_m40C``. The goal ``hold_slack_ns`` failed at
+0.017228 ns against +0.020 ns and stood under its row. ``rebuilt`` passed:
the LEF just built equals ``views/jsf.lef``, release 1.2's (SHA-256
51ad8465...). ``faults`` passed. Our own scripts: CLOCK PASS, RESET TREE
DONE, PASS slices, scan-flush PASS (names: all 8,428 bus bits escaped),
XCHECK PASS, CHECK FLOORPLAN PASS, VIEWS PASS (models within 0.0031 ns of
the block).

Targets
-------

Figures at slow unless named.

=========================================  ==============  ==============  ==============
target                                     release 1.2     run 36          run 40
=========================================  ==============  ==============  ==============
setup WNS, at least +0.50 ns (goal)        +0.241 ns       +0.701 ns       +0.687 ns
hold WNS, at least +0.020 ns (goal)        +0.027 ns       -0.017 ns       +0.017 ns
power, at most 96.6 mW (goal)              94.72 mW        84.83 mW        84.99 mW
clk insertion, at most 2.55 ns             2.622 ns        2.419 ns        2.356 ns
clk skew, at most 0.45 ns                  0.415 ns        0.319 ns        0.374 ns
no failing layout item, no repair round    repair rounds   5 items fail    none fails
LEF equal to release 1.2's                 equal           equal           equal
slice sites as in release 1.2              as planned      as planned      as planned
reset root net load                        250.9 fF        18.6 fF         19.2 fF
one naming form in the scan list           mixed           one             one
=========================================  ==============  ==============  ==============

By mode and corner (ns), ``clk`` insertion and skew from ``make
check-clock``:

======  =========  ==========  =========  ====================
mode    corner     setup WNS   hold WNS   clk insertion / skew
======  =========  ==========  =========  ====================
func    slow       +0.687      +0.340     2.356 / 0.374
func    typ        +2.662      +0.119     1.570 / 0.302
func    fast       +3.356      +0.017     1.108 / 0.244
shift   slow       +5.718      +0.340     2.356 / 0.374
shift   typ        +6.724      +0.119     1.570 / 0.302
shift   fast       +7.308      +0.017     1.108 / 0.244
======  =========  ==========  =========  ====================

``ring_clk``: 1.076 / 0.145 ns at slow, 0.687 / 0.094 typ, 0.460 / 0.067
fast. Worst clock pin slew 0.074 ns. IR drop VDD 0.248% (2.98 mV), VSS
0.169% (2.02 mV). DRC 0 (862 rules), LVS 0 opens and 0 shorts (146,654
instances, 49,259 nets, 331 ports), antenna 0, routing 0 opens, shorts and
rule violations on 49,201 signal nets. 48,864 placed cells, cell area
1.004 mm2 (run 36: 0.975 mm2), wire 3.4287 m, clock power 29.38 mW. Worst
slew at an SRAM pin: ``A_REN`` of SRAM 1 at 0.44 ns against 0.595 ns. The
reset tree of ``clk``: root net ``g_memory[0].u_sram.rst_n`` 19.2 fF,
largest net ``net21080`` 166.9 fF, 611 reset pins; ``ring_clk``: root
49.9 fF, largest 81.8 fF.

The worst setup path is SRAM 6's read into ``capture[417]`` (+0.687 ns).
The worst hold path at fast is the scan path from
``g_memory[0].u_sram.write_data[20]`` to ``u_lhc.g_queue[7].queue[65]/SCD``
(+0.017 ns). The next four lie between 0.038 and 0.064 ns, all into queues
of ``u_lhc`` in the channels.

Misses
------

* Hold at fast, the goal only: the flow read the worst path at +0.152 ns on
  its global routes, 0.135 ns optimistic. The launch register is under a tap
  of ``clock_h2_1`` in the south band and the capture register in channel 1
  behind ``clock_balance_31``, a far load of the same H-tree net, whose
  detailed route has 82 vias on 1,485 um. Sign-off puts that load 0.076 ns
  later than the estimate did. Run 41 repairs hold to 0.18 ns.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           0656b6c2beb39313dfa6e6c1d1af8284c3db60206ce0bd3db9b9a5a22e9bc8b2
base/6_final.gds           e1149a7012713c44b7907728f51f7d5640b3a58e8f93d39ac64044a4f6055a76
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
=========================  ================================================================
