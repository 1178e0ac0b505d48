Run 18: make signoff with the wider capacitance margin and the in-place ECO
===========================================================================

Run 18 is one ``make signoff`` call on a clean clone of commit 820aad8,
with an empty build folder and an empty home, 8 threads. Against run 16 it
repairs capacitance in the flow to 45% inside the limit (20% before,
``doc/plan.rst``, Estimates and margins), and its ECO upsizes each driver
that sign-off finds over an electrical limit in place, where run 16's ran
repair_design, and keeps the signoff/pending file empty.

During the run's detailed routing we pulled commit 52077a8 into the clone.
A scratch round of the ECO at 820aad8 on the flow layout of run 17 had
found a fault in the new sizing step: once a driver was upsized for its
first pin over the limit, its next pin found no larger size and sent the
round to repair_design (49 cells in place of 2). 52077a8 sizes each driver
once, for the worst pin of its net. Between the two commits only
``flow/eco.tcl``, ``doc/plan.rst`` and two scripts outside the flow
differ, and the first stage that reads ``flow/eco.tcl`` started after the
pull. The run therefore built what a clean clone of 52077a8 builds, and
every figure below belongs to that commit.

Run 17, a clean clone of commit 3548710 (the capacitance margin without the
new ECO), was stopped in its first ECO round. Its flow layout is the same
file as run 18's (equal MD5 sums of ``1_2_yosys.v``, ``3_place.odb`` and
``6_1_fill.odb``), since the commits differ only in files that the stages
before the ECO do not read. The scratch rounds ran on that layout, and the
round with 52077a8's scripts wrote the same ECO database as run 18's
(``6_1_fill.odb`` of variant ``eco``, equal MD5 sums). Run 19, a clean
clone of 52077a8 started an hour after run 18, built the same flow layout
again (equal MD5 sum of ``6_1_fill.odb``) and was stopped there to free
the machine.

The flow's layout
-----------------

Placement repair found 263 capacitance misses under the 45% margin (run
16: 54 under 20%), and the repair after global routing 262 (run 16: 66),
with 358 buffers where run 16 had 179. Global routing left no overflow at
27.78% of its resources:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          202292         93019           45.98%             0 /  0 /  0
   Metal3          352624        165752           47.01%             0 /  0 /  0
   Metal4          493338        107130           21.72%             0 /  0 /  0
   Metal5          870634        167258           19.21%             0 /  0 /  0
   Total          1918888        533159           27.78%             0 /  0 /  0

Detailed routing took 53 minutes (run 16: 37) and ended its 64 iterations
with 5 Metal5 shorts in the router's own check, all over the SRAM strip
(y from 698 to 1,147 um), where Metal5 is the only routing layer over the
macros. The two nets of the first run east and west on Metal5 there with
short jogs against its preferred direction. With the flow's three rounds of antenna
repair (551, 45 and 10 diodes) the step took 1 hour 39 minutes and ended
with 16 Metal5 shorts in the router's report and no antenna violation.
Sign-off's routing check found one of them:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 244 s
           fail rules/Short/Metal5: 1 in build/signoff-routing-base/routing/violations.txt: net25627 and net25648 at 467.400 756.000 um
           fail shorts: 1 shorts: net25627 to net25648 on Metal5 at 467.400 756.000 um

Setup and hold were met, and one driver was over its limits:

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.410      +2.269      +3.157
hold, func          +0.202      +0.104      +0.035
setup, shift        +5.574      +6.642      +7.260
hold, shift         +0.202      +0.104      +0.035
==================  ==========  ==========  ==========

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst _42066_/A 4.257 ns (at most 2.507), _45035_/A1 4.257 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _42064_/Y 331.9 fF (at most 300)
     8   84.9448    0.5399    0.5541    4.8087 ^ place23216/X (sg13g2_buf_1)
     1   11.4666    0.1662    0.2499    5.0586 v _42063_/Y (sg13g2_nor2b_1)
     3  331.8972    4.2421    3.1838    8.2424 ^ _42064_/Y (sg13g2_a21oi_1)
     1    9.0807    0.5870    0.9203    9.1627 v _45035_/Y (sg13g2_o21ai_1)
                    0.5870    0.0007    9.1634 v u_lhc.g_queue[3].queue[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

``_42064_`` is an sg13g2_a21oi_1 in a channel of the SRAM strip, at
(879.8, 831.6) um, whose three loads lie south of the strip near (995, 660)
um. The flow's global-route estimate of its net was 285.7 fF,
close to sign-off's 288.1 fF of wire (typical), so the estimate did not
hide it, and we did not find why the repair after global routing left
it. The worst setup path at slow ran through it (above, +0.410 ns). SRAM
7's ``A_BIST_DIN[31]`` also read a slew 1.19 times its limit at slow.

The first ECO round
-------------------

The round read "setup 0, hold 0, electrical 1" and upsized the two drivers
in place; the two shorted nets lost their wires:

.. code-block:: text

   [INFO FLW-0969] ECO: sign-off's misses on the input: setup 0, hold 0, electrical 1
   [INFO FLW-0965] ECO: _42064_ sg13g2_a21oi_1 to sg13g2_a21oi_2 for a ratio of 1.698
   [INFO FLW-0965] ECO: place25251 sg13g2_buf_4 to sg13g2_buf_8 for a ratio of 1.186
   [INFO FLW-0970] ECO: 2 new or resized cells
   [INFO FLW-0972] ECO: 2 nets at fault routed again
   [INFO FLW-0976] ECO: 1 rounds of antenna repair
   [INFO FLW-0981] ECO: 0 antenna violations left

Detailed routing ran once without stopping and left no violation in the
router's report, and the antenna session added 7 diodes in one round. 407
of 48,667 nets have new wires, 175 of them clock nets with a non-default
rule, which every routing pass routes whole (``scripts/net_wires.tcl`` and
``scripts/wire_changes.py`` on the scratch round's database, whose MD5 sum
equals run 18's). Sign-off's routing, parasitics, slack and electrical
checks on that layout passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 54 s
   PASS  slack        39 of 39 items passed, 54 s
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.70203 hold_slack_ns=0.036023

The second round therefore passed the layout on:

.. code-block:: text

   ECO round eco2: sign-off finds no routing fault, timing or electrical miss on eco, nor the antenna check a violation; its layout passes on

Sign-off of the ECO layout
--------------------------

``signoff run signoff/jsf.toml --record`` judged the layout of variant
``eco2``, which is the first round's. Every check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1789 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0219e+06 wire_length_um=3.8514e+06 power_mw=93.901 period_ns=8.333 setup_slack_ns=0.70203 hold_slack_ns=0.036023 timed_endpoints=39319 exceptions=16 excepted_endpoints=1758 max_delays_ns=8.333
   SIGNOFF PASS jsf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no lock folder beside the clone and compared
nothing; ``signoff lock`` in the project's own checkout reported the
locked file unchanged (0 of 1 missing or changed).

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.702      +2.263      +3.147
hold, func          +0.197      +0.100      +0.036
setup, shift        +5.572      +6.641      +7.259
hold, shift         +0.197      +0.100      +0.036
==================  ==========  ==========  ==========

Worst paths (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   Startpoint: bist_bm[36] (input port clocked by clk) | Endpoint: g_memory[0].u_sram.u_macro | 0.7020   (setup, func, slow)
   Startpoint: u_ctrl.consume$_DFF_PN0_ | Endpoint: u_codesched.fetch_word[55]$_DFFE_PN0P_ | 0.7902   (setup, func, slow)
   Startpoint: bist_din[5] (input port clocked by clk) | Endpoint: g_memory[7].u_sram.u_macro | 0.0360   (hold, func, fast)
   Startpoint: g_memory[6].u_sram.write_enable$_DFFE_PN0P_ | Endpoint: g_memory[6].u_sram.unread$_DFF_PN0_ | 0.0418   (hold, func, fast)

Other figures: antenna 0 nets; routing 0 opens, shorts or rule violations
on 48,667 signal nets; DRC 0 violations of 862 rules; LVS 0 opens and 0
shorts (145,609 instances, 48,996 nets, 331 ports); IR drop 0.23% (2.70
mV) on VDD and 0.15% (1.75 mV) on VSS at 93.90 mW of workload power;
clock pin slew at most 70.1 ps; port skew at most 0.170 ns; die 2,348.64 x
1,477.98 um (3,471,243 um2, goal at most 3,471,300), cell area 1.022 mm2
(run 16: 1.015 mm2); coverage 99.8% of lines and 99.1% of branches; mutants
29 of 30 and 20 of 20.

The scripts that ``make signoff`` runs after it passed on the same layout:
``make check-clock`` (clk insertion 2.545 / 1.696 / 1.213 ns and skew
0.387 / 0.276 / 0.218 ns at slow, typ and fast; ring_clk at most 1.106 /
0.149 ns; worst clock pin slew 0.095 ns), ``make check-slices`` (3,616
registers on their sites and fixed), ``make scan-flush`` (eight chains in
order and flushed; the self-test with chain 3 one flop short failed on
chain 3 alone), ``make xcheck`` and ``make check-floorplan`` (starting
utilization 54.0%, 9 VDD and 8 VSS Metal5 straps).

``make views``, the last step of the call, found the key of the first ECO
round changed: make had computed it at the start of the call, from
820aad8's ``flow/eco.tcl``. It ran the round again from the same input,
which wrote the same database (equal MD5 sums of ``6_1_fill.odb`` and of
``6_final.odb``, the latter also equal to the copy that sign-off had
read), passed it on through the second round, and wrote the views from it.
The check passed, with each model within 0.0026 ns of the block's own
timing on 162 to 168 sampled arcs a mode and corner (VIEWS PASS).

Before and after the ECO
------------------------

==========================  ==============  ==============
sign-off figure             flow's layout   ECO layout
==========================  ==============  ==============
setup, func, slow (ns)      +0.410          +0.702
hold, fast (ns)             +0.035          +0.036
drivers over a limit        1 (331.9 fF)    0
routing faults              1 short         0
cells added or resized      0               2
nets with new wires         0               407
diodes added                551, 45, 10     1, 7
==========================  ==============  ==============

The round repaired what sign-off found and made no new miss. Against run
16's first round (36 buffers, 12,394 nets with new wires, a new hold miss
of 0.029 ns and a new driver over the limit), the change is that the round
touches only the cells that sign-off named.

Release bars
------------

After the call, ``signoff run signoff/jsf.toml --release --out
build/signoff-release`` in the same clone judged the same layout with the
release bars, and compared its figures with the ``runs/signoff.csv`` that
the call had recorded:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 564 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0219e+06 wire_length_um=3.8514e+06 power_mw=93.901 period_ns=8.333 setup_slack_ns=0.70203 hold_slack_ns=0.036023 timed_endpoints=39319 exceptions=16 excepted_endpoints=1758 max_delays_ns=8.333
   SIGNOFF PASS jsf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
