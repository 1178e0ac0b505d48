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
