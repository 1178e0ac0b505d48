Run 12: estimates matched to sign-off, tie cells at their loads
================================================================

Run 12 is ``make final`` at commit fc19daa (RTL of 7d55c24), 8 threads,
from synthesis on, then ``signoff run signoff/jsf.toml -D layout=base`` on
its final database and GDS, and ``make eco`` on it.

Changes against run 11
----------------------

* The flow's wire estimates use Metal4 and Metal5 capacitance raised by 1.3
  and 2.0 times the platform's values (``flow/layer_rc.tcl``), from the
  correlation below.
* Slew and capacitance are repaired 20% inside their limits, and hold into
  the SRAMs 0.15 ns beyond the flow's margin of 0.05 ns, by a clock
  uncertainty at the SRAM clock pins that only the flow sets.
* Tie cells move beside their loads after global placement
  (``flow/ties.tcl``).

Correlation of the estimates
----------------------------

``scripts/rc_correlation.tcl`` on run 11's global-route database (routed
again with the flow's layer settings) and its final database with sign-off's
slow SPEF. Ratio of sign-off's wire capacitance to the estimate, by
sign-off's wire capacitance:

==============  ======  ========================  ========================
sign-off fF     nets    platform values           Metal4 1.3, Metal5 2.0
                        (median, p10, p90)        (median, p10, p90)
==============  ======  ========================  ========================
0 to 10         34,376  0.57, 0.26, 0.94          0.57, 0.26, 0.94
10 to 30        8,235   0.87, 0.70, 1.10          0.85, 0.68, 1.05
30 to 80        2,310   1.04, 0.81, 1.49          0.92, 0.71, 1.12
over 80         2,567   1.46, 1.02, 2.15          1.00, 0.77, 1.26
==============  ======  ========================  ========================

The worst setup slack of the same netlist at the slow corner, with the
flow's constraints, is +0.16 ns on the platform's values, -0.70 ns on the
raised ones, and -0.60 ns with sign-off's parasitics. Scratch runs with
Metal5 alone at 2.0 (median 1.09 over 80 fF) and with every layer at 1.3
(1.12, with short nets further off) were set aside.

Global routing
--------------

The first global route of run 12, before ``flow/ties.tcl``, ended with 4
edges over capacity over SRAM 3, all one-gcell Metal4 steps between Metal5
rows or full Metal5 rows there. Among the nets on them were tie nets of the
SRAMs' write-mask pins: global placement had left 521 tie cells more than
100 um from their loads, most in the south band up to 600 um away, and
their nets crossed the SRAMs on Metal5. A second global route with 95%
of Metal5's tracks instead of 90% also left 4 edges over. Moving each tie
cell beside its load moved 527 of them and left one tie net over 100 um;
Metal5 went back to 90%.

With it, global routing ended with no overflow at 25.9% usage (29.7%
before) and 4,533 mm of wire (run 11: 4,956 mm). Repair at its estimate
inserted 124 buffers for slew, capacitance and fanout, and 220 hold
buffers, and left setup at +0.17 ns against the 0.2 ns margin, with no
slew, capacitance or setup miss.

Detailed routing
----------------

72 minutes on 8 threads in five passes: the first ended with 18 Metal5
shorts, then four rounds of antenna repair (515, 12, 1 and 1 diodes) left
no antenna violation and 31 Metal5 shorts in the router's report, all over
the SRAMs. Standard-cell area is 1.005 mm2 (design 2.21 mm2, 65% of the
core).

Sign-off of the flow's layout
-----------------------------

``signoff run signoff/jsf.toml -D layout=base --out build/signoff-base12
-j 7`` (signoff 1.6d): SIGNOFF FAIL with 25 checks passed.

=============  ==========================================================
check          result
=============  ==========================================================
slack          met at every corner and mode: setup +0.319 ns in func at
               slow (``bist_din[56]`` to an SRAM ``A_BIST_DIN`` pin),
               +2.029 typ, +2.981 fast, shift +5.616 at slow; hold
               +0.143 slow, +0.071 typ, +0.027 fast in both modes. Failed
               only because its pending row had nothing left under it.
electrical     met at every corner: worst slew an SRAM ``A_BIST_ADDR``
               input at 0.521 ns (0.595 ns), worst capacitance 275.2 fF
               (300 fF). Failed only because of its pending row.
routing, lvs   one Metal5 short, ``net25217`` to ``net25433`` at
               (1297.24, 1088.22) um over SRAM 2
record         setup slack and wire length differ from run 11's record
drc, antenna   passed
=============  ==========================================================

IR drop 0.22% (2.64 mV on VDD), power 93.0 mW, wire length 3,654 mm as
sign-off measures it.

ECO, first round
----------------

``make eco`` (flow/eco.tcl of commit a29d256, 8 threads) on the flow's
layout, with sign-off's list of routing violations from ``signoff run
signoff/jsf.toml -D layout=base --only routing``. Extracted in the session
with the platform's OpenRCX rules, it found setup at +0.52 ns and hold at
0.00 ns, inserted 20 buffers on 14 nets over fanout 8 and 2 hold buffers,
and routed again the two nets of the short. Detailed routing stopped once
on wires it could not read (DRT-1010) on 42 nets to SRAM and port pins,
which were routed again. The antenna session then repaired 46 nets in two
rounds. The stage took about 70 minutes.

``signoff run signoff/jsf.toml --record -j 15`` on its result (variant
``eco``, which sign-off then judged): slack, electrical, antenna and the
Metal5 short were clear, but routing, lvs and parasitics failed on one
open: the H-tree net ``clock_h2_2_net`` in two pieces, with a minimum-area
violation on Metal4 at (1468.80, 975.66) um. Setup was +0.044 ns in func at
slow, on a path through ``fanout27382``, an sg13g2_dlygate4sd3_1 that the
electrical repair had inserted as a fanout buffer (1.88 ns into 217 fF);
hold +0.038 ns at fast.

The first round ran with flow/eco.tcl of commit a29d256. Commit 8d55248
changed only how the list of violations is read (every net named, not only
shorts), which gives the same two nets for this list, so the round was not
run again under it.

ECO, second round
-----------------

``make eco`` (flow/eco.tcl of commit 8d55248, 8 threads) on the first
round's layout, with the list from sign-off's routing check on it
(``clock_h2_2_net``). It found 1 slew and 11 fanout misses, inserted 13
buffers and 1 hold buffer, routed ``clock_h2_2_net`` again, and stopped once
more on DRT-1010 (41 nets routed again); the antenna session repaired 15
nets in one round.

``signoff run signoff/jsf.toml --record -j 15`` on its result (variant
``eco2``), which wrote ``runs/signoff.csv``: SIGNOFF FAIL with 23 checks
passed. ``signoff/pending`` was empty for this run; its misses were listed
there afterwards, and sign-off has not been run again with them.

=============  ==========================================================
check          result
=============  ==========================================================
slack          setup -0.115 ns in func at slow, 8 of 18,798 endpoints,
               ``u_lhc.role_select[2]`` to ``u_lhc.window_rows[91]``
               through the delay cell of the first round; +1.941 typ,
               +2.930 fast, shift +5.620 at slow; hold +0.202 slow,
               +0.113 typ, +0.054 fast in both modes
electrical     2 capacitance misses at slow on the ECO's fanout buffers,
               ``fanout27379`` at 308.2 fF and ``fanout27396`` at
               305.5 fF (300 fF)
routing, lvs,  ``clock_h2_2_net`` still open at ``clock_balance_111/A``,
parasitics     now with 3 Metal4 minimum-area violations on it
drc            3 Metal4 minimum-area violations (M4.d) on
               ``clock_h2_2_net``
antenna, ir,   passed
power
=============  ==========================================================

Own checks on this layout: ``make check-clock`` with its sign-off
parasitics passed (clk 2.557 / 0.497 ns at slow, 1.637 / 0.296 ns at typ,
1.129 / 0.205 ns at fast; ``ring_clk`` at most 1.111 / 0.163 ns), although
those parasitics are partial on ``clock_h2_2_net``, which the script does
not check. ``make check-slices`` and ``make scan-flush`` passed (the
self-test copy with chain 3 one flop short failed on chain 3).
``make check-floorplan`` on the placed design passed.

Both ECO rounds made the layout worse than the flow's own, which missed
only one Metal5 short: the routing of ``clock_h2_2_net``, a net with the
double-width rule, ended open twice, and the fanout repair that counts
antenna diodes put delay cells on long nets. The picture is the second
round's GDS (``scripts/gds_picture.py``).
