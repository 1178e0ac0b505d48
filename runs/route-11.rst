Run 11: clock tree with gate feeds, routing and sign-off
=========================================================

Run 11 is ``make final`` at commit 238a4b2 (RTL of 7d55c24), 8 threads,
from synthesis on, then ``signoff run signoff/jsf.toml -D layout=base`` on
its final database and GDS, and ``make eco`` on it. The synthesised netlist
is the same file as in run 10 (same checksum).

Changes against run 10
----------------------

* Clock tree: each tap's clock gates hang on feed buffers beside the tap,
  no longer three levels down the tap's own tree, and the buffer behind
  each gate is gone. The tree builder places a buffer every 100 um (was
  250), and a step after it splits clock nets with more than eight loads.
* Scan stitching adds the port buffers that ``buffer_ports`` left out
  (``scan_in[6]`` and every ``scan_out``).
* Cells that antenna repair leaves in place are fixed again after
  detailed routing.
* Setup is repaired to a margin of 0.2 ns (was 0.05 ns).

Clock tree experiments
----------------------

Scratch runs of the clock tree stage on the placement of run 10, measured
with placement parasitics at the slow corner (``clk`` sinks, latest
arrival):

========================================  ==========  ============================
tree                                      latest      clock nets over fanout 8
========================================  ==========  ============================
run 10 (buffer distance 250 um)           3.167 ns    46, up to 32 loads
buffer distance 100 um                    3.330 ns    1, 16 loads
buffer distance 50 um at branch points    3.620 ns    0
gate feeds, 100 um                        2.910 ns    1, 16 loads
gate feeds, no gate buffer, 100 um        2.839 ns    1, 16 loads
run 11 (the last, with the split step)    2.831 ns    0
========================================  ==========  ============================

Routing
-------

Global routing ended with no overflow (wire length 4,956 mm) and setup
repaired to +0.201 ns at its estimate. Detailed routing took 80 minutes
on 8 threads in five passes: the first ended with 3 Metal5 shorts, then
four rounds of antenna repair (826, 42, 2 and 1 diodes), each followed by
detailed routing, left no antenna violation and 6 Metal5 shorts in the
router's report. Standard-cell area is 0.998 mm2 (design 2.20 mm2, 65% of
the core).

Sign-off of the flow's layout
-----------------------------

``signoff run signoff/jsf.toml -D layout=base --out build/signoff-base -j 8``
(signoff 1.6d) on the final database of the flow, before the ECO. Its
verdict was SIGNOFF FAIL with 24 checks passed and slack and electrical
open: crossings, routing and lvs failed only because their pending rows
had nothing left under them, and record because the power differed from
run 10's record. With those rows removed and the slack and electrical rows
given run 11's figures, ``signoff run signoff/jsf.toml -D layout=base
--record -j 8`` ended SIGNOFF OPEN with 27 checks passed and slack and
electrical open; it wrote ``runs/signoff.csv``.

=============  ==========================================================
check          result
=============  ==========================================================
routing, lvs   passed: no short or open in sign-off's trace
drc            passed, no violation
crossings      passed with the entries added after run 10
rtl            passed with the ``[[retimed]]`` entry for ``line_offset``
slack          setup -0.422 ns in func at slow, 30 of 18,797 endpoints,
               ``u_ctrl.g_advance[1].copy`` to ``u_codesched.line_place[2]``;
               hold -0.104 ns slow, -0.114 ns typ, -0.104 ns fast, at
               ``g_memory[3].u_sram.u_macro/A_ADDR[7]`` (4, 24 and 73
               endpoints)
electrical     51 slew misses at slow, worst an SRAM ``A_BIST_BM`` input
               at 0.924 ns (0.595 ns); 10 capacitance misses, worst
               ``capture[437]`` at 419.8 fF (300 fF); no fanout miss
=============  ==========================================================

IR drop 0.21% (2.55 mV), power 92.9 mW, clock latency 2.19 ns mean and
skew 0.49 ns as sign-off measures them, DRC and antenna clean.

Own checks on the same database:

* ``make check-clock`` with sign-off's parasitics: ``clk`` insertion 2.659
  ns and skew 0.517 ns at slow, 1.807 / 0.425 ns at typ, 1.298 / 0.365 ns
  at fast, in both modes; ``ring_clk`` at most 1.115 / 0.163 ns. Passed.
* ``make check-slices``: all 3,616 slice registers on their sites,
  orientation as planned, and fixed. Passed.
* ``make scan-flush`` on the final netlist: all eight chains passed, and
  the self-test copy with chain 3 one flop short failed on chain 3 alone.

ECO on run 11
-------------

``make eco`` (flow/eco.tcl of commit 329867d, 6 threads) on run 11's final
database, extracted in the session with the platform's OpenRCX rules. It
found 48 slew, 20 fanout and 12 capacitance misses and inserted 72 buffers,
resized 2 cells for setup (+0.110 ns at its own parasitics) and inserted
211 hold buffers (+0.020 ns). With the 11 nets that the router had
reported shorted, 285 new or resized cells had their nets routed again.
Detailed routing first stopped on wires it could not read (DRT-1010) on 44
nets to SRAM and port pins, which were routed again; two more rounds for
16 and 17 shorted nets followed, and 11 Metal5 shorts stayed in the
router's report. The stage took about 90 minutes.

``signoff run signoff/jsf.toml --out build/signoff-eco -j 7`` on its
result: SIGNOFF FAIL with 26 checks passed; antenna failed, slack and
electrical open, and record differed from the recorded run (the flow's
layout).

==========  ============================================================
check       result on the ECO's layout
==========  ============================================================
hold        met at every corner and mode: +0.173 ns slow, +0.084 ns
            typ, +0.020 ns fast
setup       -1.766 ns in func at slow, 47 endpoints; every listed worst
            path starts at a ``bist_bm`` port: ``bist_bm[19]`` reaches
            six SRAMs through a new sg13g2_buf_1 (``wire27092``) that
            drives 395.7 fF with a 2.48 ns slew; +1.098 ns typ, +2.480 ns
            fast, shift +5.235 ns
electrical  70 slew misses at slow (worst ``A_BIST_BM[19]`` at 3.32 ns),
            17 capacitance misses
antenna     71 nets over the ratio, all among the nets routed again after
            the diodes were placed, worst 402.8 against 200 on Metal4
routing,    passed: the router's 11 shorts are not in sign-off's trace
lvs, drc
==========  ============================================================

The ECO mended hold but made the BIST paths worse, since its electrical
repair chose a weak buffer for a net whose routed length it did not yet
know, and the nets routed again after the diode step got no antenna
repair. The recorded sign-off therefore stays that of the flow's layout.
