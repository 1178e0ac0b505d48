Run 16: make signoff on the freeze outline with the Metal5 grid
===============================================================

Run 16 is ``make signoff`` on a clean clone of commit 769ed80, with an
empty build folder and an empty home, 8 threads. Against run 15 it has the
outline fixed at RTL freeze (core 2,328.48 x 1,455.30 um, die 2,348.64 x
1,477.98 um), Metal5 straps over the south band, the slice site plan
written again from the current netlist, and the ECO that repairs only what
sign-off finds on its input. The first call built every stage to the first
ECO round, whose layout sign-off's checks then found with a hold miss and a
capacitance miss, and passed it on, since the second round then ran only on
routing faults and antenna violations. We stopped that call during its
sign-off run, committed fd31855 (the second round also runs on a timing or
electrical miss; the antenna row removed from ``signoff/pending``), pulled
it into the same clone, removed the passed-on ``eco2`` GDS by hand so that
the round would run, and called ``make signoff`` again. No stage before the
second ECO round ran again, since their inputs are equal in content.

The flow's layout
-----------------

The floorplan step took the fixed outline: 385 rows of 4,851 sites.
``make check-floorplan`` passed with a starting utilization of (629,798 +
1,200,819) / 3,388,637 um2 = 54.0%, every slice site inside the core, and
9 VDD and 8 VSS Metal5 straps. Global routing left no overflow at 27.77% of
its resources (run 15: 25.86%, without the Metal5 straps):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          202292         93234           46.09%             0 /  0 /  0
   Metal3          352624        165327           46.88%             0 /  0 /  0
   Metal4          493338        106717           21.63%             0 /  0 /  0
   Metal5          870634        167512           19.24%             0 /  0 /  0
   Total          1918888        532790           27.77%             0 /  0 /  0

Detailed routing took 37 minutes and, with the flow's antenna repair (531,
38 and 1 diodes), 1 hour 24 minutes, and left no antenna violation.
Sign-off's routing, parasitics, slack and electrical checks on this layout
(``build/signoff-routing-base``) found no routing fault and met setup and
hold, but two drivers over the capacitance limit:

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.543      +2.334      +3.228
hold, func          +0.214      +0.108      +0.040
setup, shift        +5.636      +6.674      +7.278
hold, shift         +0.214      +0.108      +0.040
==================  ==========  ==========  ==========

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place21656/X 338.5 fF (at most 300), place21644/X 333.8 fF (at most 300)
   Startpoint: u_ctrl.consume$_DFF_PN0_ | Endpoint: u_codesched.fetch_word[54]$_DFFE_PN0P_ | 0.5425   (setup, func, slow)
   Startpoint: bist_bm[8] (input port clocked by clk) | Endpoint: g_memory[0].u_sram.u_macro | 0.0399   (hold, func, fast)

The first ECO round
-------------------

The round read sign-off's verdict as "setup 0, hold 0, electrical 1" and
ran electrical repair alone: 36 buffers on 28 nets (3 slew, 21 fanout and 4
capacitance misses in the resizer's own view, which counts diodes as
loads). Its hold repair did not run, although its own timer, on the kit's
Liberty, read hold at -0.0005 ns. With new cells it routed in detail, once
more after the router stopped on a pin without an access point (DRT-1231,
5 nets), and the antenna session then inserted 64, 4 and 4 diodes and left
no violation. Sign-off's checks on that layout (``build/signoff-routing-eco``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 55 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21652/X 310.1 fF (at most 300)
   FAIL  slack        37 of 39 items passed, 56 s
           fail hold/func/fast_1p32V_m40C: -0.029494 ns (at least 0), bist_bm[12] to g_memory[2].u_sram.u_macro/A_BIST_BM[12]; 1 of 18733 endpoints miss, by 0.02949 ns in all
   PASS  routing      6 of 6 items passed, 158 s
   figures: wire_length_um=3.8358e+06 period_ns=8.333 setup_slack_ns=0.57916 hold_slack_ns=-0.029494

The hold path starts at the BIST input, whose input delay counts from a
blender register's clock pin (0.960 ns), and ends at SRAM 2's BIST clock
(1.105 ns); its data reach the macro through two repair buffers on a 190 fF
net:

.. code-block:: text

     1    3.8538    0.0147    0.0378    0.9998 v input8291/X (sg13g2_buf_1)
     2  190.0034    0.2023    0.1293    1.1291 v place25607/X (sg13g2_buf_2)
     3  131.7673    0.0796    0.2095    1.3386 v place25606/X (sg13g2_buf_4)
                    0.1475    0.0368    1.3754 v g_memory[2].u_sram.u_macro/A_BIST_BM[12] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              0.0500    1.1553   clock uncertainty
                              0.2495    1.4049   library hold time
                                       -0.0295   slack (VIOLATED)

On the flow's layout the worst hold path, also from a BIST input into an
SRAM, had +0.040 ns. The round changed 36 cells and their nets, but its
detailed routing ran over the whole block, which in run 15 gave new wires
to a third of the nets (``runs/eco-15.rst``). We did not compare the wires
net by net in this run.

The second ECO round
--------------------

The round read "setup 0, hold 1, electrical 1". Its timer, on the kit's
Liberty and sign-off's parasitics of the first round's layout, read hold at
-0.081 ns. Electrical repair inserted 14 buffers on 17 nets, and hold
repair 39 delay cells for 44 endpoints under its 0.02 ns margin: 53 new or
resized cells and 5 diodes. Detailed routing stopped once on a pin without
an access point (DRT-1231, 6 nets routed again). The antenna session
inserted 42 and 4 diodes and left no violation:

.. code-block:: text

   [INFO FLW-0969] ECO: sign-off's misses on the input: setup 0, hold 1, electrical 1
   [INFO FLW-0970] ECO: 53 new or resized cells
   [WARNING FLW-0974] ECO: detailed routing stopped (DRT-1231), 6 nets routed again
   [INFO FLW-0976] ECO: 2 rounds of antenna repair
   [INFO FLW-0981] ECO: 0 antenna violations left

Sign-off of the ECO layout
--------------------------

The second call's ``signoff run signoff/jsf.toml --record`` judged the
second round's layout (variant ``eco2``). The same layout under
``--release`` gave the same checks (``runs/release-16.rst``). Every check
passed but the capacitance item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21646/X 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place21646/X 300.2 fF (at most 300)
   place21646/X                          300.000000  300.170105   -0.170084 (VIOLATED)

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.617      +2.316      +3.205
hold, func          +0.206      +0.095      +0.040
setup, shift        +5.616      +6.660      +7.268
hold, shift         +0.206      +0.095      +0.040
==================  ==========  ==========  ==========

Worst paths (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   Startpoint: u_ctrl.g_advance[1].copy$_DFF_PN0_ | Endpoint: u_codesched.line_place[2]$_DFF_PN0_ | 0.6175   (setup, slow)
   Startpoint: u_ctrl.consume$_DFF_PN0_ | Endpoint: u_codesched.fetch_word[55]$_DFFE_PN0P_ | 0.6193   (setup, slow)
   Startpoint: u_codewin.tag_data[27]$_DFF_P_ | Endpoint: u_out.centre_out_row$_DFF_P_ | 0.0405   (hold, fast)
   Startpoint: u_edge.stage3_tag[15]$_DFF_P_ | Endpoint: entering_tag[15]$_DFF_P_ | 0.0416   (hold, fast)

Other figures: no antenna violation; routing 0 opens, shorts or rule
violations on 48,325 signal nets; DRC and LVS clean (0 opens, 0 shorts);
IR drop 0.22% (2.67 mV) on VDD and 0.15% (1.78 mV) on VSS at 93.61 mW;
clock pin slew at most 72.7 ps; port skew at most 0.216 ns; die 2,348.64 x
1,477.98 um (3,471,263 um2, goal at most 3,471,300), cell area 1.015 mm2;
coverage 99.8% of lines and 99.1% of branches; mutants 29 of 30 and 20 of
20.

Before and after the ECO
------------------------

==========================  ==============  ==============  ==============
sign-off figure             flow's layout   first round     second round
==========================  ==============  ==============  ==============
setup, func, slow (ns)      +0.543          +0.579          +0.617
hold, fast (ns)             +0.040          -0.029          +0.040
drivers over 300 fF         2 (338.5 fF)    1 (310.1 fF)    1 (300.2 fF)
cells added or resized      0               36              53
diodes added                531, 38, 1      17, 64, 4, 4    5, 42, 4
==========================  ==============  ==============  ==============

Unlike run 15's, neither round cost setup slack. Each round repaired
what sign-off found and made a smaller new miss elsewhere, since each
routed the whole block again.

A third round
-------------

After run 16 we added a third round (commit 72c06f5: variant ``eco3`` from
``eco2``, on the same terms) and ran its recipes on run 16's layout in a
second checkout sharing the build folder: sign-off's routing, parasitics,
slack and electrical checks on ``eco2`` ("setup 0, hold 0, electrical 1"),
then the round. It inserted 6 buffers on 18 nets and 13 diodes, and routed
the block again. ``make signoff`` at that commit in the clone then judged
``eco3``; we stopped it after its timing checks:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 114 s
   PASS  routing      6 of 6 items passed, 310 s
   FAIL  electrical   19 of 20 items passed, 359 s
           fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row jsf:electrical:capacitance/*/slow_1p08V_125C: remove the row
   FAIL  slack        37 of 39 items passed, 360 s
           fail hold/func/fast_1p32V_m40C: -0.019626 ns (at least 0), capture[233]$_DFFE_PP_/Q to u_lhc.window_rows[48]$_DFFE_PP_/SCD; 13 of 18733 endpoints miss, by 0.1177 ns in all
   Startpoint: capture[233]$_DFFE_PP_ | Endpoint: u_lhc.window_rows[48]$_DFFE_PP_ | -0.0196   (hold, fast)
   Startpoint: capture[137]$_DFFE_PP_ | Endpoint: u_lhc.window_rows[9]$_DFFE_PP_ | -0.0171   (hold, fast)

The capacitance miss was gone, and 13 scan paths from the SRAM capture
registers into the read crossbar missed hold at fast, which the second
round's layout had met. Three rounds of the same repair each ended with a
new, smaller miss of another kind. We reverted the third round (commit
623fe72 and later keep two rounds and judge ``eco2``), so that the flow at
the head of the repository builds the layout of the release. The next step
is an ECO whose routing does not move the nets it does not change.
