Release 1.1: one Liberty revision for the flow, the ECO, sign-off and the views
===============================================================================

Release 1.1 changes only which timing libraries each step reads; the RTL
stays frozen. Every step now reads the kit's Liberty files, standard cells
at revision 0.1.4 (``doc/plan.rst``, Timing libraries): the flow, the ECO
and the views read them from ``flow/liberty.mk``, and ``signoff/jsf.toml``
names the same files under ``[[corner]]`` and ``[[macro]]``, where release
1.0's sign-off read the flow platform's copies at revision 0.1.3. ``make
liberty-check`` compares the sets in CI and failed on release 1.0's
configuration (``runs/liberty-check.rst``).

What the new tables moved
-------------------------

``signoff run`` with the kit's files, ``--only parasitics,timing``, on
run 18's ECO layout (the same database as release 1.0's) read setup at
slow +0.611 ns (0.702 ns with the platform's files) and hold at fast
-0.005 ns (+0.036 ns), one endpoint short in each mode:
``bist_din[5]`` into ``A_BIST_DIN[5]`` of SRAM 7. The flow's hold margin
at the SRAMs (0.2 ns in place of 0.05 ns, ``constraints/func.sdc``) sat on
A_CLK alone, and the BIST inputs are checked at A_BIST_CLK, so they were
repaired to the general 0.05 ns only. The margin now also goes on
A_BIST_CLK, once the clock tree is built.

Attempts
--------

Run 21, a fresh clone of e2f54f7, put the margin on both clock pins from
the floorplan on. Its synthesis and floorplan databases were the same
files as release 1.0's, but global placement came out different (the
timing-driven repair inside it added 5,263 buffers where release 1.0's
added 5,254), and the clock tree step stopped with ODB-0373: a tap's clock
gates needed a second feed buffer, which put the H-tree net
``clock_h2_1_net`` over the fanout limit of 8, and the fanout split in
``flow/clock_fanout.tcl`` met that net's dont_touch. Commit 6a5f3b1 lifts
dont_touch for the split and gives the new nets the tree's rule.

Run 22, a fresh clone of 6a5f3b1, split the net and built the tree (its
balancing ended at 2.960 ns against release 1.0's 2.819 ns, on placement
estimates), but global routing ended with one track of overflow in four
gcells below the SRAM strip (x 1,570 to 1,728 um, y 943 um, ``capture``
and repair nets) and stopped. Since hold is repaired only after the
tree, commit 5416eec keeps the new margin off A_BIST_CLK until the tree is
built, so that placement sees release 1.0's constraints.

Run 23, a fresh clone of 5416eec, built the same placement and clock tree
as release 1.0 (``3_place.odb`` the same file) and repaired hold after the
tree on 1,340 endpoints with 921 buffers (release 1.0: 1,087 and 815).
Global routing left no overflow at 27.86% of its resources. The flow's
layout, judged by sign-off with the kit's files, read setup at slow
+0.078 ns and hold at fast -0.066 ns, on scan paths from ``capture``
registers into ``u_lhc.window_rows`` (SCD) whose clocks arrive 0.32 ns
apart. The first ECO round upsized five drivers, ran repair_design for a
driver that no size covered (36 buffers, 27 of them for fanout that it
counted with the diodes) and added 58 hold cells; sign-off then found one
hold miss (``scan_in[4]``, -0.023 ns) and one slew miss (0.598 ns against
0.595 ns at SRAM 7's ``A_BIST_DIN[31]``). The second round upsized
``place25251`` and added 8 hold cells, one of them on the port net
``scan_in[4]``, which detailed routing then left without wires while
reporting no violation. The call took 3 h 01 min and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  parasitics   0 of 3 items passed, 242 s
           fail slow_1p08V_125C: 1 of 48857 loaded nets have no or partial parasitics (unrouted or open?): scan_in[4]
   PASS  electrical   19 of 19 items passed, 242 s
   PASS  slack        39 of 39 items passed, 242 s
   FAIL  routing      5 of 6 items passed, 364 s
           fail opens: 1 of 48857 signal nets open: scan_in[4] (hold28366/A on Metal1 at 758.040 24.715 um does not reach port scan_in[4])
   FAIL  lvs          9 of 10 items passed, 420 s
           fail opens: 1 opens: scan_in[4] is in 2 pieces, the smallest with hold28366/A (759.60, 24.57)
   PASS  drc          3 of 3 items passed, 1843 s
   PASS  ir           2 of 2 items passed, 612 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0253e+06 wire_length_um=3.8815e+06 power_mw=94.686 period_ns=8.333 setup_slack_ns=0.26275 hold_slack_ns=0.020713 timed_endpoints=39315 exceptions=16 excepted_endpoints=1750 max_delays_ns=8.333
   SIGNOFF FAIL jsf (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: frozen, rebuilt, levels, faults, record

Every script of our own passed on that layout: ``CLOCK PASS``, ``PASS
slices``, ``SCAN PASS`` (and the self-test failing on chain 3 alone),
``XCHECK PASS``, ``CHECK FLOORPLAN PASS`` and ``VIEWS PASS`` (models within
0.0022 ns of the block on 162 to 174 arcs). Run 23 is no release. Commit
2bfa7ee makes the ECO look for signal nets without wires after each
detailed routing and route again (``doc/plan.rst``, Routing and ECO): on
run 23's database of the second round that search names ``scan_in[4]``
alone, on release 1.0's signed-off database none, and the router, called
once more on run 23's database, routed the net and ended with no violation.
A scratch copy of run 23's build with commit 37cd983's scripts ran both
ECO rounds again at 8 threads (``make eco``): the first round repeated run
23's (the same repairs and messages), and in the second, after the same 8
hold cells, the router again left ``scan_in[4]`` without wires, the round
said so (FLW-0982) and called the router once more, which routed it with
no violation in its report; after the antenna session the search found no
net without wires. Sign-off was not run on that scratch layout. The release
run of the head of main is still to come.

Run 23 against release 1.0
--------------------------

Sign-off figures of run 23's layout with the kit's files (the release 1.1
set), of the same layout timed with the platform's files
(``signoff run --only parasitics,timing`` with a copy of
``signoff/jsf.toml`` without its ``[[corner]]`` and ``[[macro]]`` files,
not signed off), and of release 1.0. The open net ``scan_in[4]`` has no
parasitics in run 23's figures, so its paths are timed without wires.

=====  ======  ==================  ==================  ==================
mode   corner  run 23, 0.1.4       run 23, 0.1.3       release 1.0, 0.1.3
=====  ======  ==================  ==================  ==================
func   slow    setup +0.263,       setup +0.340,       setup +0.702,
               hold +0.178         hold +0.224         hold +0.197
func   typ     setup +2.010,       setup +2.068,       setup +2.263,
               hold +0.078         hold +0.118         hold +0.100
func   fast    setup +2.986,       setup +3.034,       setup +3.147,
               hold +0.021         hold +0.052         hold +0.036
shift  slow    setup +5.581,       setup +5.598,       setup +5.572,
               hold +0.178         hold +0.224         hold +0.197
shift  typ     setup +6.638,       setup +6.650,       setup +6.641,
               hold +0.078         hold +0.118         hold +0.100
shift  fast    setup +7.254,       setup +7.263,       setup +7.259,
               hold +0.021         hold +0.052         hold +0.036
=====  ======  ==================  ==================  ==================

All figures are in ns. What moved, and why:

* Hold at fast on the BIST inputs is no longer the worst: run 23's worst
  hold is a register path (``u_edge.stage2_tag[21]`` to
  ``u_edge.stage3_tag[21]``, +0.021 ns). The cost is setup on the same
  inputs: the worst setup path at slow is ``bist_addr[6]`` into SRAM 0
  (+0.263 ns), where release 1.0's was ``bist_bm[36]`` into SRAM 0
  (+0.702 ns). The BIST inputs carry 40% of the period as input delay and
  cross the SRAM strip, and their added hold cells sit on those paths.
* The revision itself moves setup at slow by 0.08 ns and hold at fast by
  0.03 ns on the same layout.
* Cells and area: 49,156 placed cells and 1.0253 mm2 of standard cells,
  against 48,885 and 1.0219 mm2 in release 1.0; synthesis is the same
  (37,564 cells, 29,137 of them logic). Power 94.69 mW against 93.90 mW.
* Clock: ``make check-clock`` read clk insertion 2.640 ns and skew
  0.460 ns at slow (release 1.0: 2.545 and 0.387 ns), 1.766 / 0.326 ns
  at typ and 1.261 / 0.259 ns at fast, with the same tree; the two ECO
  rounds routed the 314 clock nets with a non-default rule again. The
  insertion limit is 2.7 ns.
* IR drop 0.22% (2.68 mV) on VDD, as release 1.0's within 0.03 mV.
