Release 1.1: commit f612484, run 24
===================================

Release 1.1 is commit f612484. It changes only which timing libraries each
step reads, and the fixes that the rebuild needed; the RTL stays frozen.
Every step now reads the kit's Liberty files, standard cells at revision
0.1.4 and the 512x64 SRAM's views beside them (``doc/plan.rst``, Timing
libraries): the flow, the ECO, ``make check-clock`` and the views take the
lists of ``flow/liberty.mk``, and ``signoff/jsf.toml`` names the same files
under ``[[corner]]`` and ``[[macro]]``, where release 1.0's sign-off read
the flow platform's copies at revision 0.1.3. ``make liberty-check``
compares the sets in CI and failed on release 1.0's configuration
(``runs/liberty-check.rst``).

Its run, run 24, is one ``make signoff`` call on a fresh clone of that
commit made at the start of the session, with its ``build`` folder a link
to a new, empty folder and an empty home. The environment held only
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``; the call
ran at the Makefile's 8 threads and nothing in the clone was changed,
pulled or removed until it ended. It started at 17:35:08 UTC and ended at
20:36:16 UTC (3 h 01 min) with exit status 0. Sign-off's lock check
compared the locked limits and passed. After the call, in the same clone,
``signoff run signoff/jsf.toml --release --out build/signoff-release -j 6``
judged the same layout with the release bars, and ``make other-revision``'s
commands (added after the release commit, in d797f09) and ``make
views-revision`` gave the figures of the other revision. A first launch of
the call a minute earlier found a build folder left from run 22 behind
the link and was stopped in synthesis; run 24 began in a folder made for it.

Stages
------

A stage's end is the modification time of the last file it writes, and
its time runs from the end of the stage before (``python3
scripts/release_figures.py`` on the call's build folder). A sign-off run of
ours on an earlier scratch layout shared the machine until about 18:15 UTC. The
first ECO round's detailed routing stopped once with DRT-1231 and routed
six more nets again, as in run 23.

====================================  ===========  ==========
stage                                 ended (UTC)  time
====================================  ===========  ==========
synthesis                             17:35:57     1 min
floorplan, macros, grid, slices       17:36:29     1 min
global placement, scan stitching      17:39:30     3 min
repair and detailed placement         17:41:27     2 min
clock tree and repair                 17:43:28     2 min
global routing and repair             17:48:50     5 min
detailed routing and antenna rounds   18:46:52     58 min
fill, final report, GDS               18:49:16     2 min
sign-off checks on the flow's layout  18:52:42     3 min
ECO round eco                         19:46:20     54 min
sign-off checks on round eco          19:48:50     2 min
ECO round eco2                        20:01:21     13 min
signoff run --record                  20:30:24     29 min
make check-clock                      20:31:12     1 min
make check-slices, make scan-flush    20:32:17     1 min
make xcheck                           20:32:22     0 min
make check-floorplan                  20:32:34     0 min
make views                            20:36:16     4 min
whole call                            20:36:16     3 h 01 min
====================================  ===========  ==========

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call (the main checks, the
figures and the verdict; every other check passed too):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  electrical   19 of 19 items passed, 499 s
   PASS  slack        39 of 39 items passed, 499 s
   PASS  lvs          10 of 10 items passed, 506 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  drc          3 of 3 items passed, 1743 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0253e+06 wire_length_um=3.8815e+06 power_mw=94.686 period_ns=8.333 setup_slack_ns=0.26169 hold_slack_ns=0.021002 timed_endpoints=39315 exceptions=16 excepted_endpoints=1750 max_delays_ns=8.333
   SIGNOFF PASS jsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/jsf.toml --release --out build/signoff-release -j 6``
after the call:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 299 s
   PASS  electrical   19 of 19 items passed, 401 s
   PASS  slack        39 of 39 items passed, 401 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  drc          3 of 3 items passed, 607 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 688 s
   PASS  lvs          10 of 10 items passed, 783 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0253e+06 wire_length_um=3.8815e+06 power_mw=94.686 period_ns=8.333 setup_slack_ns=0.26169 hold_slack_ns=0.021002 timed_endpoints=39315 exceptions=16 excepted_endpoints=1750 max_delays_ns=8.333
   SIGNOFF PASS jsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The scripts of our own that the call ran after sign-off, each with its
result line:

=========================  ==================================================
script                     result
=========================  ==================================================
``make check-clock``       ``CLOCK PASS``
``make check-slices``      ``PASS  slices``
``make scan-flush``        ``SCAN PASS`` on the netlist, then ``SCAN FAIL``
                           on chain 3 alone in the self-test copy with chain 3
                           one flop short, as intended, and ``scan-flush
                           PASS``
``make xcheck``            ``XCHECK PASS``
``make check-floorplan``   ``CHECK FLOORPLAN PASS``
``make views``             ``VIEWS PASS``, each model within 0.0022 ns of
                           the block on 162 to 174 sampled arcs
=========================  ==================================================

ECO rounds
----------

The flow's layout repeated run 23's: the same placement, clock tree and
global routing (``3_place.odb``, ``5_1_grt.odb`` and ``6_1_fill.odb`` are
the same files as run 23's), no global-route overflow at 27.86% of the
resources, and setup at slow +0.078 ns and hold at fast -0.066 ns in
sign-off's checks (46 hold misses at fast, on scan paths from ``capture``
registers into ``u_lhc.window_rows``), with 6 slew and 5 capacitance misses
and one Metal5 short. The first ECO round upsized five drivers, buffered
the one that no size covered (``wire26547``, ratio 3.381) and added hold
cells: 99 new or resized cells in all, the two nets at fault routed again.
Sign-off's checks then found one hold miss (``scan_in[4]``, -0.023 ns at
fast) and one slew miss (0.598 ns against 0.595 ns at SRAM 7's
``A_BIST_DIN[31]``). The second round upsized ``place25251`` and added 8
hold cells. Its detailed routing left the port net ``scan_in[4]`` without
wires again, the round said so (FLW-0982) and routed again, and then no
signal net was left without wires and no antenna violation was left. These
are the same repairs as in run 23 and in the scratch repeat of its ECO
rounds. Sign-off judged the second round's layout.

Figures
-------

Sign-off figures of release 1.1 with the kit's files, of the same layout
timed with the platform's files (``make other-revision``: ``signoff run
--only parasitics,timing`` with a copy of ``signoff/jsf.toml`` without its
``[[corner]]`` files and the macro's ``lib``, not signed off; every mode
and corner read ``$FLOW_HOME/platforms/ihp-sg13g2/lib``), and of release
1.0. Setup is the least slack of the setup, output and recovery checks,
hold the least of the hold, output and removal checks
(``scripts/slack_table.py``).

=====  ======  ==================  ==================  ==================
mode   corner  release 1.1, 0.1.4  release 1.1 layout  release 1.0, 0.1.3
                                   with 0.1.3
=====  ======  ==================  ==================  ==================
func   slow    setup +0.262,       setup +0.340,       setup +0.702,
               hold +0.179         hold +0.227         hold +0.197
func   typ     setup +2.010,       setup +2.068,       setup +2.263,
               hold +0.078         hold +0.119         hold +0.100
func   fast    setup +2.984,       setup +3.034,       setup +3.147,
               hold +0.021         hold +0.052         hold +0.036
shift  slow    setup +5.581,       setup +5.598,       setup +5.572,
               hold +0.179         hold +0.227         hold +0.197
shift  typ     setup +6.638,       setup +6.650,       setup +6.641,
               hold +0.078         hold +0.119         hold +0.100
shift  fast    setup +7.254,       setup +7.263,       setup +7.259,
               hold +0.021         hold +0.052         hold +0.036
=====  ======  ==================  ==================  ==================

All figures are in ns. The other figures of release 1.1, against release
1.0 (run 20):

==============================  ==============================  ==============================
figure                          release 1.1 (run 24)            release 1.0 (run 20)
==============================  ==============================  ==============================
clk insertion / skew            2.641 / 0.461 slow,             2.545 / 0.387 slow,
(``make check-clock``)          1.767 / 0.328 typ,              1.696 / 0.276 typ,
                                1.262 / 0.260 ns fast           1.213 / 0.218 ns fast
ring_clk insertion / skew       1.112 / 0.156 slow,             1.106 / 0.149 slow,
                                0.708 / 0.100 typ,              0.705 / 0.096 typ,
                                0.475 / 0.069 ns fast           0.473 / 0.067 ns fast
static IR drop                  VDD 0.22% (2.68 mV),            VDD 0.23% (2.70 mV),
                                VSS 0.15% (1.75 mV)             VSS 0.15% (1.75 mV)
workload power (typ)            94.69 mW                        93.90 mW
DRC, LVS, antenna               0 (862 rules), 0 opens and      0, 0 and 0, 0
                                0 shorts, 0
routing (sign-off)              0 opens, shorts or rule         the same, 48,667 signal nets
                                violations, 48,857 signal nets
cells with signal pins          49,156 (macros aside)           48,885
standard-cell area              1.0253 mm2                      1.0219 mm2
wire length                     3.8815 m                        3.8514 m
synthesis                       37,564 cells, 29,137 of them    the same
                                logic
die, core                       2,348.64 x 1,477.98 um,         the same
                                2,328.48 x 1,455.30 um
==============================  ==============================  ==============================

What moved, and why
~~~~~~~~~~~~~~~~~~~

* Hold at fast. With the kit's files, release 1.0's own layout read
  -0.005 ns on ``bist_din[5]`` into SRAM 7, since the flow's 0.2 ns hold
  margin at the SRAMs sat on A_CLK alone and the BIST inputs are checked
  at A_BIST_CLK. With the margin also on A_BIST_CLK after the tree
  (``constraints/func.sdc``), the BIST inputs are no longer the worst:
  release 1.1's worst hold is a register path inside ``u_edge``
  (+0.021 ns), and the least hold slack of a BIST input at an SRAM is
  +0.13 ns (``A_BIST_DIN[31]`` of SRAM 2, in an OpenSTA session on
  sign-off's database, parasitics and resolved SDC at fast; not a sign-off
  figure).
* Setup at slow fell from +0.702 ns to +0.262 ns, on the same kind of path
  (a BIST input into SRAM 0, now ``bist_addr[6]``). The BIST inputs carry
  40% of the period as input delay and cross the SRAM strip on long nets,
  and the new hold cells sit on those nets (``hold27257`` and
  ``hold27258`` on the worst path, 1.75 ns of the 4.76 ns from the port to
  the SRAM).
* The revision itself moves setup at slow by 0.078 ns and hold at fast by
  0.031 ns on the same layout (the first two columns above).
* Clock insertion of ``clk`` at slow rose by 0.096 ns to 2.641 ns, against
  the 2.7 ns limit. ``make check-clock``'s script with the platform's files
  reads 2.610 ns on the same layout, so the revision gives 0.031 ns of it.
  The tree itself is release 1.0's: the same plan, the same 106 balancing
  delay cells and the same balancing figures in the clock tree step's log.
  The other 0.065 ns came after the tree was built, with the larger hold
  repair, its legalisation and the routing; we did not trace it to single
  nets.
* Cells and area: 271 more cells and 0.0034 mm2 more area, from the hold
  repair after the tree (1,340 endpoints and 921 buffers, against 1,087 and
  815 in release 1.0) and the ECO rounds' 36 buffers and 66 hold cells,
  where release 1.0's ECO only upsized cells in place.

Worst paths
-----------

The worst setup path in ``func`` at the slow corner, as sign-off's report
gives it (``build/signoff/jsf/timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: bist_addr[6] (input port clocked by clk)
   Endpoint: g_memory[0].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.4036    0.0549    0.0267    0.0267 ^ clk (in)
        1   64.2003    0.0453    0.1266    0.1533 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  170.4266    0.0547    0.1355    0.2888 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  199.7430    0.0994    0.3274    0.6162 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  124.1423    0.0692    0.2398    0.8560 ^ clock_h1_1/X (sg13g2_buf_16)
        6  215.5306    0.0979    0.1990    1.0550 ^ clock_h2_3/X (sg13g2_buf_16)
        1    5.5431    0.0526    0.2670    1.3220 ^ clock_balance_33/X (sg13g2_dlygate4sd1_1)
        1   18.6812    0.0551    0.1584    1.4804 ^ clock_balance_99/X (sg13g2_buf_4)
        6  106.8530    0.0613    0.1384    1.6188 ^ clock_tap_3_east_gates_0/X (sg13g2_buf_16)
        1   18.7126    0.1337    0.2454    1.8642 ^ u_icg_blend.u_gate_clock_tap_3_east_net/GCLK (sg13g2_slgcp_1)
        4  105.0283    0.0629    0.1829    2.0472 ^ clkbuf_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        8  168.3169    0.0861    0.1619    2.2091 ^ clkbuf_2_0_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        6   32.1844    0.0360    0.1534    2.3625 ^ clkbuf_5_3_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
                       0.0360    0.0017    2.3642 ^ u_blend.product[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.3332    5.6974 ^ input external delay
        1    6.4680    0.0376    0.0088    5.7062 ^ bist_addr[6] (in)
        1    6.2396    0.0741    0.6073    6.3135 ^ hold27257/X (sg13g2_dlygate4sd3_1)
        4  129.7657    0.4179    0.4068    6.7204 ^ input8285/X (sg13g2_buf_2)
        1   77.1459    0.4994    1.1461    7.8664 ^ hold27258/X (sg13g2_dlygate4sd3_1)
        1  145.7629    0.1513    0.3601    8.2265 ^ wire28032/X (sg13g2_buf_8)
        4  141.2894    0.2376    0.4111    8.6376 ^ place25630/X (sg13g2_buf_4)
        2  140.0727    0.8861    0.8104    9.4480 ^ place25629/X (sg13g2_buf_1)
        1  179.3145    0.3060    0.6665   10.1145 ^ place25628/X (sg13g2_buf_4)
        2   75.3892    0.0870    0.3351   10.4496 ^ wire25835/X (sg13g2_buf_8)
                       0.1175    0.0081   10.4577 ^ g_memory[0].u_sram.u_macro/A_BIST_ADDR[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                          10.4577   data arrival time
   
                                 8.3330    8.3330   clock clk (rise edge)
                                 0.0000    8.3330   clock source latency
        1   17.0804    0.0519    0.0213    8.3543 ^ clk (in)
        1   61.8771    0.0445    0.1124    8.4667 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  168.1033    0.0546    0.1214    8.5881 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  195.0966    0.0976    0.2921    8.8802 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  113.4768    0.0662    0.2019    9.0821 ^ clock_h1_0/X (sg13g2_buf_16)
       16  202.0211    0.0910    0.1570    9.2391 ^ clock_h2_0/X (sg13g2_buf_16)
        1   15.5785    0.1302    0.7091    9.9482 ^ clock_balance_92/X (sg13g2_dlygate4sd3_1)
        2   66.4244    0.0493    0.1532   10.1014 ^ clock_tap_0_channel/X (sg13g2_buf_16)
        2   39.8268    0.0372    0.1116   10.2130 ^ clkbuf_0_clock_tap_0_channel_net/X (sg13g2_buf_16)
        2   15.3149    0.0282    0.0945   10.3075 ^ clkbuf_1_0__f_clock_tap_0_channel_net/X (sg13g2_buf_16)
                       0.0377    0.0011   10.3086 ^ g_memory[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                -0.2500   10.0586   clock uncertainty
                                 0.0000   10.0586   clock reconvergence pessimism
                                 0.6608   10.7194   library setup time
                                          10.7194   data required time
   -------------------------------------------------------------------------------------
                                          10.7194   data required time
                                         -10.4577   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2617   slack (MET)

The worst hold path in ``func`` at the fast corner
(``build/signoff/jsf/timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: u_edge.stage2_tag[21]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_edge.stage3_tag[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.4874    0.0225    0.0102    0.0102 ^ clk (in)
        1   53.6847    0.0179    0.0453    0.0554 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  137.1482    0.0175    0.0524    0.1078 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  163.4242    0.0309    0.1603    0.2682 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  104.0237    0.0239    0.1108    0.3790 ^ clock_h1_1/X (sg13g2_buf_16)
        6  179.9330    0.0265    0.0794    0.4584 ^ clock_h2_3/X (sg13g2_buf_16)
        8  137.6986    0.0273    0.0754    0.5338 ^ clock_tap_3_west_gates_0/X (sg13g2_buf_16)
        1    4.3981    0.0195    0.1038    0.6376 ^ clock_balance_2/X (sg13g2_dlygate4sd1_1)
        1    5.1071    0.0159    0.0510    0.6886 ^ clock_balance_3/X (sg13g2_buf_4)
        1   17.4280    0.0528    0.0810    0.7696 ^ u_icg_edge.u_gate_clock_tap_3_west_net/GCLK (sg13g2_slgcp_1)
        8  162.4939    0.0347    0.0630    0.8326 ^ clkbuf_0_clk_edge_clock_tap_3_west_net/X (sg13g2_buf_16)
        7   28.5548    0.0162    0.0710    0.9036 ^ clkbuf_3_0__f_clk_edge_clock_tap_3_west_net/X (sg13g2_buf_16)
                       0.0162    0.0017    0.9052 ^ u_edge.stage2_tag[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   11.8482    0.0369    0.1364    1.0416 v u_edge.stage2_tag[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0369    0.0007    1.0424 v u_edge.stage3_tag[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           1.0424   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.7435    0.0244    0.0131    0.0131 ^ clk (in)
        1   56.9408    0.0183    0.0510    0.0641 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  140.4043    0.0176    0.0592    0.1233 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  169.9364    0.0313    0.1821    0.3053 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  110.5359    0.0244    0.1272    0.4325 ^ clock_h1_1/X (sg13g2_buf_16)
       13  240.7401    0.0260    0.0986    0.5312 ^ clock_h2_2/X (sg13g2_buf_16)
        1   20.1979    0.0255    0.0925    0.6237 ^ clock_balance_98/X (sg13g2_buf_4)
        6   91.6829    0.0233    0.0556    0.6793 ^ clock_tap_2_east_gates_0/X (sg13g2_buf_16)
        1    7.6790    0.0272    0.1053    0.7846 ^ clock_balance_12/X (sg13g2_dlygate4sd1_1)
        1   20.6919    0.0613    0.1002    0.8849 ^ u_icg_edge.u_gate_clock_tap_2_east_net/GCLK (sg13g2_slgcp_1)
        4  108.6300    0.0281    0.0729    0.9577 ^ clkbuf_0_clk_edge_clock_tap_2_east_net/X (sg13g2_buf_16)
        2   49.8874    0.0180    0.0613    1.0190 ^ clkbuf_2_2_0_clk_edge_clock_tap_2_east_net/X (sg13g2_buf_16)
        2   42.8047    0.0166    0.0553    1.0743 ^ clkbuf_3_5_0_clk_edge_clock_tap_2_east_net/X (sg13g2_buf_16)
        5   28.0781    0.0144    0.0490    1.1233 ^ clkbuf_4_11__f_clk_edge_clock_tap_2_east_net/X (sg13g2_buf_16)
                       0.0144    0.0012    1.1245 ^ u_edge.stage3_tag[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.1745   clock uncertainty
                                -0.0535    1.1210   clock reconvergence pessimism
                                -0.0996    1.0214   library hold time
                                           1.0214   data required time
   -------------------------------------------------------------------------------------
                                           1.0214   data required time
                                          -1.0424   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0210   slack (MET)

Checksums
---------

SHA-256 of the signed-off database, the flow's layout before the ECO and
every delivered view, with each compared with the same file of run 23
(``scripts/release_figures.py``). The GDS, the SPEF files and the netlists
are given by checksum alone and rebuilt by ``make signoff``. The LEF, the
Liberty models, the SDC files and the scan chain list are committed under
``views/``. The LEF is also the same file as release 1.0's, and the
netlists are the same files as run 23's, whose second round differed only
in the routing of ``scan_in[4]``.

=========================  ================================================================  =======================
file                       SHA-256                                                           against the other build
=========================  ================================================================  =======================
eco2/6_final.odb           ca07391d564211fa524373e05f774885fd1a9662f5aada67b30eac3b6f86d4cd  differs
eco2/6_final.gds           02e57707e572f3b92aefe84074da4c2be8690988217621c300b5a24f6a582ea1  differs
base/6_1_fill.odb          9f7b7dd718b4b2e2995e86ce439ea8b711ed7111a316d2ad726791658dd2784a  equal
views/jsf.gds              02e57707e572f3b92aefe84074da4c2be8690988217621c300b5a24f6a582ea1  differs
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc  equal
views/jsf.v                a8173bbe83158d1aea1f4862ea5e2d4d97bbdcc41226ea29232567c6a9a9e84d  equal
views/jsf_power.v          51d5e11321f9b31d977f74c2ce11a3630e1245ec3f2817cb6eba306d4babf48c  equal
views/jsf_scan_chains.txt  05059a9282f915e4dfb5e329867679c9eca44b2603ab456f8faf4fd2256854ba  equal
views/jsf_func.sdc         9e783da7e21a6afe1161b200229381a86174db9cce433d0538d46b427f5b90aa  differs
views/jsf_shift.sdc        d58d095e69fc2676f12353f901992548d5ce0b579447bf1eed33205c15acc58c  differs
views/jsf_func_slow.lib    abf04d85691340377f350a6be811311ad682c475e61ff71238e99a9e7bf464d0  differs
views/jsf_func_typ.lib     6f4ba8da12fed687c89cde64a250da2e64a768c10b5419df883b370dd28a651c  differs
views/jsf_func_fast.lib    c690cc517d97432d6db592eb1757f8244c5d9b9dcefc2dab92572d245b8f797c  differs
views/jsf_shift_slow.lib   f504b07b1e9b243d0581d88e724cf0433968421e3752fa7dc597f5cef6aaebd4  differs
views/jsf_shift_typ.lib    0aa095d1de9c396ce7c2affc5a9aba12f8b1fb3bd6458d467df9381ec99c7eca  differs
views/jsf_shift_fast.lib   4f58bc7b336e50ee96c10f4f1b6b3b549768f88e32c1414fe2199edae9e36193  differs
views/jsf_slow.spef        1d43329b15c8941a638e27bb188d803bae302d837c3d12242d4817b90e8a17cb  differs
views/jsf_typ.spef         be9401c492ef40a7a619255d365dd0b8fd91d817e97b0903ce6bf8ffdd0b746f  differs
views/jsf_fast.spef        984875b7d50a5f548478f34dc688af9b681c80bb2168bf0427b166db450e13d5  differs
=========================  ================================================================  =======================

Views and the other revision
----------------------------

``make views-revision`` in the clone after the call wrote every model again
from the platform's files (revision 0.1.3) and compared them with release
1.1's: they differ by up to 0.126 ns at slow, 0.099 ns at typ and 0.064 ns
at fast in both modes, each time on the setup arc of ``pix_in_valid``.
With the ``func`` model at slow replaced by the one from the platform's
files, the views check failed on that model alone (162 of 162 sampled arcs
more than 5 ps from the block), as it must:

.. code-block:: text

   FAIL  arcs func slow: 162 of 162 sampled arcs differ by more than 0.005 ns, 0 are in one of block and model alone; pix_in_valid setup rise: block 0.5518, model 0.4257 ns; pix_out_ready setup fall: block 1.4676, model 1.3553 ns; pix_out_ready setup rise: block 1.3893, model 1.2783 ns
   PASS  views self-test: jsf_func_slow.lib from the other revision failed the check, alone

History
-------

How release 1.1 was reached: what the kit's files read on release 1.0's
layout, and runs 21 to 23.

What the new tables moved
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
net without wires. Sign-off was not run on that scratch layout. Run 24,
the release run of commit f612484, made the same repairs and signed off.

Run 23 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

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
