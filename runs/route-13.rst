Run 13: ECO of run 12's layout with the clock nets routed whole
=================================================================

Run 13 is ``make eco`` at commit f72d759 on run 12's routed layout
(``runs/route-12.rst``, flow of commit fc19daa, RTL of 7d55c24), 8 threads,
then ``signoff run signoff/jsf.toml --record -j 15`` on its result. The
flow's stages up to the final database were not run again: their inputs
are unchanged.

Changes against run 12's ECO
----------------------------

* Before each detailed routing, the 300 clock nets with a non-default rule
  lose their wires, so that the router routes them whole
  (``flow/eco_unroute.tcl``). Started on run 12's ECO database, the router
  reported 373 spacing violations on Metal1 and 180 on Metal2 in its first
  pass, routed parts of those nets again, and wrote ``clock_h2_2_net`` with
  a Metal4 wire of one point and its next 110 um missing. With the wires of
  those 300 nets removed first, the same database routed to no violation
  and no such wire (scratch runs on run 12's first ECO database).
* Repair runs only where the session's timing shows a slew, capacitance,
  setup or hold miss, and leaves delay cells out of electrical and setup
  repair. Fanout is not judged.
* Antenna repair in the second session routes the nets that get a diode
  with Metal5 open over the SRAMs, as the flow's global routing does.
* A round after the first runs only when sign-off's routing check names a
  fault on its input.

First attempt of the second session
-----------------------------------

The first ECO session (about 40 minutes) found no slew or capacitance
miss, setup at +0.52 ns and hold at +0.0003 ns on its OpenRCX extraction,
so it changed no cell. It routed again the two nets of the short, the 300
clock nets, and the 42 nets to SRAM and port pins on which detailed routing
stopped once (DRT-1010).

The antenna session at first ran with the global router's stock layer
setting, which closes Metal5 over every SRAM. ``signoff run -D layout=eco
--out build/signoff-eco13`` on that layout passed routing, lvs, drc,
parasitics and slack (setup +0.186 ns at slow, hold +0.013 ns at fast) but
missed electrical: the SRAM BIST net ``net25476`` had a new diode and a
route around the SRAM strip (1.264 ns slew at an SRAM ``A_BIST_BM`` pin
against 0.595 ns), and ``capture[498]`` another (302.2 fF against 300 fF).
The antenna session then got the flow's global-routing setup and ran again
on the same first-session database, which was not made again (a clean
build runs the first session again with the same script and inputs); the
final report and GDS steps followed as ``make eco`` runs them. Three rounds of antenna repair (40, 8
and 2 nets, 101 diodes), each routing the clock nets whole, left no
antenna violation, and the router's last report lists no violation (the
first session's listed 13 Metal5 shorts). Sign-off's routing check then found no fault, so round
``eco2`` passed the layout on.

Sign-off
--------

``signoff run signoff/jsf.toml --record -j 15`` (signoff 1.6d) on variant
``eco2``, with ``signoff/pending`` empty.

=============  ==========================================================
check          result
=============  ==========================================================
slack          setup +0.219 ns in func at slow (``bist_din[58]`` to SRAM
               0 ``A_BIST_DIN[58]``), +1.969 typ, +2.922 fast; shift
               +7.219, +7.757, +7.968; hold +0.130 slow, +0.055 typ,
               +0.013 ns fast (a scan path into ``u_lhc.wide_select[2]``),
               the same in shift
electrical     no miss at any corner: worst slew 0.529 ns at an SRAM
               ``A_BIST_ADDR`` input (0.595 ns), worst capacitance
               289.5 fF (300 fF)
routing, lvs,  no violation; LVS compared 145,443 instances and 48,219
parasitics     nets
drc, antenna   no violation (862 KLayout rules)
ir, power      0.22% (2.63 mV) on VDD, 0.16% on VSS; 92.98 mW
record         15 figures written to ``runs/signoff.csv``
=============  ==========================================================

Verdict: SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable).

Worst setup path, func, slow corner (excerpt of ``timing/func/slow_1p08V_125C/setup.rpt``)::

  Startpoint: bist_din[58] (input port clocked by clk)
  Endpoint: g_memory[0].u_sram.u_macro
     2  167.3988    0.2777    0.3530    8.4740 ^ place25114/X (sg13g2_buf_4)
     2  152.4780    0.9632    0.8730    9.3469 ^ place25113/X (sg13g2_buf_1)
     1   95.6776    0.1855    0.6091    9.9560 ^ place25112/X (sg13g2_buf_4)
                    0.2123    0.0416   10.6674 ^ g_memory[0].u_sram.u_macro/A_BIST_DIN[58]
                             -0.2500   10.1235   clock uncertainty
                              0.7626   10.8861   library setup time
                                        0.2187   slack (MET)

Worst hold path, func, fast corner (excerpt of ``timing/func/fast_1p32V_m40C/hold.rpt``)::

  Startpoint: g_memory[7].u_sram.address[3]$_DFFE_PP_
  Endpoint: u_lhc.wide_select[2]$_DFF_P_
                    0.0391    0.0008    1.0813 v u_lhc.wide_select[2]$_DFF_P_/SCD
                              0.0500    1.2066   clock uncertainty
                             -0.0974    1.0687   library hold time
                                        0.0126   slack (MET)

Own checks on this layout: ``make check-clock`` with its sign-off
parasitics passed (clk 2.584 / 0.484 ns at slow, 1.681 / 0.294 ns at typ,
1.183 / 0.210 ns at fast; ``ring_clk`` 1.110 / 0.165 ns at slow; worst
clock pin slew 0.088 ns), and found every net fully extracted.
``make check-slices`` and ``make scan-flush`` passed (the self-test copy
with chain 3 one flop short failed on chain 3).

Against the flow's layout, setup fell from +0.319 to +0.219 ns and hold at
fast from +0.027 to +0.013 ns: the clock nets, 44 signal nets and the nets
of 101 new diodes were routed again. The picture is the GDS (``scripts/gds_picture.py``).
