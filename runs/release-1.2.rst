Release 1.2: commit 413a569, run 29
===================================

Release 1.2 is commit 413a569. It is release 1.1's routed database with one
functional ECO, so that the frame count counts the pixels whose luma step is
not zero (``doc/plan.rst``, ECO: frame count). The committed RTL,
constraints and flow of release 1.1 are unchanged; ``eco/count/count.patch``
changes the RTL, model and bench of a copy under ``build/eco_count``, and
``make eco-count`` edits release 1.1's database.

Its run, run 29, is one ``make signoff`` call on a fresh clone of that
commit, with an empty home and an environment of ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only, at the Makefile's 8
threads. The clone's ``build`` folder was a link to a new folder that held a
copy of run 25's ``build/flow``, ``build/signoff-routing-base`` and
``build/signoff-routing-eco`` (``runs/eco-count-27.rst``): run 25 rebuilt
release 1.1's database bit for bit from an empty folder, and the flow's
content keys were equal in the clone, so the call did not rebuild it.
``make eco-count-start`` printed ``PASS start database:
build/flow/results/ihp-sg13g2/jsf/eco2/6_final.odb equals release 1.1's
(ca07391d...)``. Nothing in the clone was changed until the call ended. It
started at 06:44:10 UTC and ended at 08:48:54 UTC (2 h 05 min) with exit
status 0. After the call, in the same clone, ``signoff run signoff/jsf.toml
--release --out build/signoff-release-jsf -j 7`` and ``signoff run
signoff/jsf_eco_count.toml --release --out build/signoff-release-jsf_eco_count
-j 7`` ran side by side.

Stages
------

The call runs release 1.1's branch and the ECO's branch side by side. Release
1.1's sign-off ended at 07:28:32 UTC and its views at 07:35:41 UTC. The
ECO's branch (``python3 scripts/release_figures.py --eco``; a stage's end is
the modification time of the last file it writes):

==================================  ===========  ==========
stage                               ended (UTC)  time
==================================  ===========  ==========
patched copy, synthesis, cone       06:46:06     2 min
ECO edit, placement, timing repair  06:46:55     1 min
ECO detailed routing                07:40:32     54 min
antenna rounds, fill, report, GDS   07:55:05     15 min
sign-off checks on the ECO layout   08:01:26     6 min
repair round eco_count2             08:01:27     0 min
signoff run --record                08:42:27     41 min
make check-clock                    08:43:31     1 min
make check-slices, make scan-flush  08:45:16     2 min
make xcheck                         08:45:23     0 min
make check-floorplan                08:45:37     0 min
make views                          08:48:54     3 min
whole call                          08:48:54     2 h 05 min
==================================  ===========  ==========

The ECO's detailed routing stopped once with DRT-1231 on ``_47804_/Y`` and
``eco_count31591/C`` and routed three nets again, as the routine does.
Antenna repair found 15 nets and routed once more; none was left. Sign-off
found no miss on the ECO layout, so the repair round ``eco_count2`` did not
run and passed the layout on unchanged.

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call (release 1.1's
layout):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 382 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  lvs          10 of 10 items passed, 681 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 2660 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0253e+06 wire_length_um=3.8815e+06 power_mw=94.686 period_ns=8.333 setup_slack_ns=0.26169 hold_slack_ns=0.021002 timed_endpoints=39315 exceptions=16 excepted_endpoints=1750 max_delays_ns=8.333
   SIGNOFF PASS jsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/jsf_eco_count.toml --record`` inside the call (the ECO
layout; every check passed):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  frozen       7 of 7 items passed, 325 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        39 of 39 items passed, 475 s
   PASS  routing      6 of 6 items passed, 566 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  lvs          10 of 10 items passed, 826 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 193 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37318 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.027e+06 wire_length_um=3.8996e+06 power_mw=94.723 period_ns=8.333 setup_slack_ns=0.24061 hold_slack_ns=0.026851 timed_endpoints=39333 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf_eco_count: 31 passed; not applicable: rebuilt, levels, record

``signoff run signoff/jsf_eco_count.toml --release --out
build/signoff-release-jsf_eco_count -j 7`` after the call, 08:51:29 to
09:11:34 UTC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 181 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  lvs          10 of 10 items passed, 834 s
   PASS  drc          3 of 3 items passed, 858 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 918 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37318 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.027e+06 wire_length_um=3.8996e+06 power_mw=94.723 period_ns=8.333 setup_slack_ns=0.24061 hold_slack_ns=0.026851 timed_endpoints=39333 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf_eco_count: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/jsf.toml --release --out build/signoff-release-jsf -j
7`` beside it, 08:51:29 to 09:07:31 UTC, judged release 1.1's layout again:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jsf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of both ``--release`` runs passed too, with the figures
of the ``--record`` runs.

The scripts of our own that the call ran, on each branch's layout:

=========================  ===========================  ===========================
script                     release 1.1 (``eco2``)       release 1.2 (``eco_count2``)
=========================  ===========================  ===========================
``make check-clock``       ``CLOCK PASS``               ``CLOCK PASS``
``make check-slices``      ``PASS  slices``             ``PASS  slices``
``make scan-flush``        ``SCAN PASS``, self-test     ``SCAN PASS`` on chains of
                           fails chain 3 alone          1,187 and 1,188 flops,
                                                        self-test fails chain 3
                                                        alone
``make xcheck``            ``XCHECK PASS``              ``XCHECK PASS`` (patched RTL)
``make check-floorplan``   ``CHECK FLOORPLAN PASS``     ``CHECK FLOORPLAN PASS`` on
                           (placed database)            the routed ECO layout
``make views``             ``VIEWS PASS``, models       ``VIEWS PASS``, models
                           within 0.0022 ns             within 0.0022 ns
=========================  ===========================  ===========================

Release 1.1's views from this call equal the release 1.1 views committed
in 51d0d4e file for file, and release 1.1's figures equal run 24's.

The ECO against its goals
-------------------------

The goals of ``signoff/jsf_eco_count.toml`` are twice the plan's estimates
(ECO: frame count, Sign-off of the ECO). The repair round added nothing.

==================  =========  ========  ==========================================
figure              measured   goal      what it holds
==================  =========  ========  ==========================================
``cells_added``     132        300       120 cells of the moved flags' logic, 3
                                         registers, 6 buffers on ``counted[1:0]``,
                                         2 buffers for start nets over a fanout of
                                         8 and 1 from the new logic's timing
                                         repair, the 132 new cells that the ECO
                                         step reported before routing
``cells_removed``   0          0         none
``cells_resized``   0          none      none
``cells_moved``     0          0         no start cell moved
``nets_rerouted``   14,303     30,400    nets whose wires changed, by sign-off
==================  =========  ========  ==========================================

The ECO layout also has 38 more antenna diodes than release 1.1's (733
against 695: 4 placed before routing, the rest by the antenna rounds), which
sign-off's ``cells_added`` does not count.

Before detailed routing the ECO took the wires off 305 nets: those of new
cells and moved pins, and 80 whose Metal1 or Metal2 wires or Via1 or Via2
cuts lay over a new cell. The router then routed those and the 314 clock nets
with a non-default rule, and moved the wires of many nets around them.
``scripts/net_wires.tcl`` on both databases and ``scripts/wire_changes.py``
count 11,779 of the 48,857 common nets with a changed wire size, 133 of them
clock nets with a non-default rule, and 132 new nets. Sign-off's count is the
larger, since it also compares the wires' shapes. Holding every untouched
net's wires did not route clean on this block (ECO: frame count, Routing),
so the project's routine was used.

The handovers moved six pins of release 1.1's cells: ``_31296_/B``,
``_31298_/A2`` and ``_31377_/B`` to ``u_out.counted[0]``, ``_31298_/B1``
and ``_31378_/A`` to ``u_out.counted[1]``, and ``wire27964/A`` to
``u_out.final_beat_counted``. The new registers hang on the ``clk`` leaf
nets ``clknet_1_0__leaf_clock_tap_3_east_net`` (``counted[0]`` and
``counted[1]``) and ``clknet_5_10__leaf_clock_tap_2_east_net``
(``final_beat_counted``), and joined scan chains 5, 3 and 1.

Figures against release 1.1
---------------------------

Setup is the least slack of the setup, output and recovery checks, hold the
least of the hold, output and removal checks (``scripts/slack_table.py``).
All times are in ns.

=====  ======  =================================  =================================
mode   corner  release 1.2 (run 29)               release 1.1 (run 24, and run 29)
=====  ======  =================================  =================================
func   slow    setup +0.241, hold +0.163          setup +0.262, hold +0.179
func   typ     setup +2.008, hold +0.091          setup +2.010, hold +0.078
func   fast    setup +2.995, hold +0.027          setup +2.984, hold +0.021
shift  slow    setup +4.222, hold +0.163          setup +5.581, hold +0.179
shift  typ     setup +5.893, hold +0.091          setup +6.638, hold +0.078
shift  fast    setup +6.853, hold +0.027          setup +7.254, hold +0.021
=====  ======  =================================  =================================

==============================  ==============================  ==============================
figure                          release 1.2 (run 29)            release 1.1 (run 24)
==============================  ==============================  ==============================
clk insertion / skew            2.622 / 0.415 slow,             2.641 / 0.461 slow,
(``make check-clock``)          1.749 / 0.286 typ,              1.767 / 0.328 typ,
                                1.249 / 0.223 ns fast           1.262 / 0.260 ns fast
ring_clk insertion / skew       1.108 / 0.152 slow,             1.112 / 0.156 slow,
                                0.706 / 0.097 typ,              0.708 / 0.100 typ,
                                0.474 / 0.067 ns fast           0.475 / 0.069 ns fast
clock pin slew                  0.091 ns                        0.090 ns
static IR drop                  VDD 0.23% (2.75 mV),            VDD 0.22% (2.68 mV),
                                VSS 0.15% (1.76 mV)             VSS 0.15% (1.75 mV)
workload power (typ)            94.72 mW                        94.69 mW
DRC                             0 (862 rules)                   0 (862 rules)
LVS                             0 opens, 0 shorts, 145,995      0 opens, 0 shorts, 145,814
                                instances                       instances
antenna                         0 nets                          0 nets
routing (sign-off)              0 violations, 48,989 signal     0 violations, 48,857 signal
                                nets                            nets
cells with signal pins          49,326 (macros aside)           49,156
standard-cell area              1.0270 mm2                      1.0253 mm2
wire length                     3.8996 m                        3.8815 m
synthesis                       37,318 cells, 29,050 of them    37,564 cells, 29,137 of them
                                logic (patched copy)            logic
scan chains on clk              1,187 (chain 0), 1,188 (1 to    1,187 (0, 1, 3, 5), 1,188 (2,
                                6)                              4, 6)
worst capacitance (slow)        ``_52134_/X`` 250.9 fF of 300   under 250 fF
==============================  ==============================  ==============================

What moved, and why
~~~~~~~~~~~~~~~~~~~

* The count's paths. Sign-off reads +0.609 ns at slow from the blender's
  multiplier to ``u_out.counted[0]``, +0.894 ns from ``u_out.counted[0]``
  through release 1.1's adder to ``u_out.total[21]`` and +1.111 ns to
  ``frame_result[21]``. None of them is among the worst paths.
* Setup in ``func`` at slow fell from +0.262 to +0.241 ns on the same BIST
  input path (``bist_addr[6]`` into SRAM 0). The router moved wires of the
  path's nets; its cells are release 1.1's.
* Recovery in ``shift`` at slow fell from +5.581 to +4.222 ns (``rst_n`` to
  ``u_codesched.queued[10]``, a ``set_max_delay`` path). The new registers'
  reset pins read the net that drives the reset in release 1.1's netlist,
  which in the layout is the root of the reset tree after the mux
  ``_52134_``. Their wires took that net from 21.9 fF to 250.9 fF, the worst
  capacitance of the layout against the Liberty limit of 300 fF, and the
  mux's delay from 0.32 to 1.30 ns at slow. Every reset path still passes;
  the plan's text that the new registers take the nearest register's reset
  net was wrong and is corrected (Known weaknesses below).
* Hold at fast rose from +0.021 to +0.027 ns, and clock insertion of
  ``clk`` at slow fell from 2.641 to 2.622 ns, with the clock nets that the
  router routed again.

Worst paths
-----------

The worst setup path in ``func`` at the slow corner, as sign-off's report
gives it (``build/signoff/jsf_eco_count/timing/func/slow_1p08V_125C/setup.rpt``):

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
        1   64.2246    0.0453    0.1266    0.1533 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  171.1787    0.0532    0.1342    0.2875 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  207.3426    0.0983    0.3271    0.6146 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  124.3467    0.0705    0.2650    0.8795 ^ clock_h1_1/X (sg13g2_buf_16)
        6  217.4345    0.0988    0.2005    1.0801 ^ clock_h2_3/X (sg13g2_buf_16)
        1    5.5431    0.0526    0.2684    1.3485 ^ clock_balance_33/X (sg13g2_dlygate4sd1_1)
        1   18.6812    0.0551    0.1584    1.5069 ^ clock_balance_99/X (sg13g2_buf_4)
        6  112.2522    0.0635    0.1396    1.6466 ^ clock_tap_3_east_gates_0/X (sg13g2_buf_16)
        1   18.6967    0.1336    0.2473    1.8939 ^ u_icg_blend.u_gate_clock_tap_3_east_net/GCLK (sg13g2_slgcp_1)
        4  105.2766    0.0630    0.1830    2.0768 ^ clkbuf_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        8  166.1605    0.0852    0.1615    2.2383 ^ clkbuf_2_0_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        6   21.0122    0.0321    0.1484    2.3867 ^ clkbuf_5_1_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
                       0.0321    0.0005    2.3872 ^ u_blend.centre_beat_1[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.3332    5.7204 ^ input external delay
        1    6.4680    0.0376    0.0088    5.7292 ^ bist_addr[6] (in)
        1    6.2396    0.0741    0.6073    6.3365 ^ hold27257/X (sg13g2_dlygate4sd3_1)
        4  122.4849    0.3948    0.3953    6.7318 ^ input8285/X (sg13g2_buf_2)
        1   90.7076    0.5843    1.1895    7.9213 ^ hold27258/X (sg13g2_dlygate4sd3_1)
        1  153.8230    0.1617    0.3945    8.3158 ^ wire28032/X (sg13g2_buf_8)
        4  153.7677    0.2578    0.4257    8.7415 ^ place25630/X (sg13g2_buf_4)
        2  134.9498    0.8542    0.8063    9.5478 ^ place25629/X (sg13g2_buf_1)
        1  177.4269    0.3025    0.6579   10.2057 ^ place25628/X (sg13g2_buf_4)
        2   74.3983    0.0860    0.3267   10.5325 ^ wire25835/X (sg13g2_buf_8)
                       0.1162    0.0081   10.5405 ^ g_memory[0].u_sram.u_macro/A_BIST_ADDR[6] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                          10.5405   data arrival time
   
                                 8.3330    8.3330   clock clk (rise edge)
                                 0.0000    8.3330   clock source latency
        1   17.0804    0.0519    0.0213    8.3543 ^ clk (in)
        1   61.9014    0.0445    0.1124    8.4667 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  168.8556    0.0532    0.1203    8.5870 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  202.6962    0.0967    0.2918    8.8788 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  115.4899    0.0678    0.2255    9.1043 ^ clock_h1_0/X (sg13g2_buf_16)
       16  211.5199    0.0841    0.1565    9.2608 ^ clock_h2_0/X (sg13g2_buf_16)
        1   15.5785    0.1302    0.7473   10.0081 ^ clock_balance_92/X (sg13g2_dlygate4sd3_1)
        2   66.6039    0.0493    0.1532   10.1613 ^ clock_tap_0_channel/X (sg13g2_buf_16)
        2   39.8828    0.0373    0.1123   10.2736 ^ clkbuf_0_clock_tap_0_channel_net/X (sg13g2_buf_16)
        2   15.3149    0.0282    0.0945   10.3681 ^ clkbuf_1_0__f_clock_tap_0_channel_net/X (sg13g2_buf_16)
                       0.0377    0.0011   10.3692 ^ g_memory[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                -0.2500   10.1192   clock uncertainty
                                 0.0000   10.1192   clock reconvergence pessimism
                                 0.6620   10.7811   library setup time
                                          10.7811   data required time
   -------------------------------------------------------------------------------------
                                          10.7811   data required time
                                         -10.5405   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2406   slack (MET)

The worst hold path in ``func`` at the fast corner
(``build/signoff/jsf_eco_count/timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: code_word[37]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lhc.g_queue[6].queue[183]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.4874    0.0225    0.0102    0.0102 ^ clk (in)
        1   53.7038    0.0179    0.0453    0.0554 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  137.7392    0.0171    0.0520    0.1074 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  169.3953    0.0293    0.1611    0.2686 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  100.8761    0.0267    0.1195    0.3881 ^ clock_h1_0/X (sg13g2_buf_16)
        9  229.7561    0.0340    0.0707    0.4588 ^ clock_h2_1/X (sg13g2_buf_16)
        3   48.4069    0.0219    0.1282    0.5871 ^ clock_tap_1_channel_gates_0/X (sg13g2_buf_16)
        1    5.6788    0.0225    0.0883    0.6754 ^ clock_balance_32/X (sg13g2_dlygate4sd1_1)
        1   18.3587    0.0552    0.0841    0.7595 ^ u_icg_codewin.u_gate_clock_tap_1_channel_net/GCLK (sg13g2_slgcp_1)
        4   88.5759    0.0234    0.0607    0.8202 ^ clkbuf_0_clk_codewin_clock_tap_1_channel_net/X (sg13g2_buf_16)
        2   41.4496    0.0171    0.0592    0.8794 ^ clkbuf_2_2_0_clk_codewin_clock_tap_1_channel_net/X (sg13g2_buf_16)
        4   22.9405    0.0137    0.0435    0.9229 ^ clkbuf_3_4__f_clk_codewin_clock_tap_1_channel_net/X (sg13g2_buf_16)
                       0.0137    0.0002    0.9231 ^ code_word[37]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   17.3746    0.0487    0.1459    1.0689 v code_word[37]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                       0.0488    0.0010    1.0699 v u_lhc.g_queue[6].queue[183]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                           1.0699   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.7435    0.0244    0.0131    0.0131 ^ clk (in)
        1   56.9599    0.0183    0.0510    0.0641 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  140.9953    0.0172    0.0587    0.1229 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  175.9075    0.0297    0.1829    0.3057 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  107.3883    0.0276    0.1371    0.4428 ^ clock_h1_0/X (sg13g2_buf_16)
       16  186.1391    0.0247    0.0755    0.5183 ^ clock_h2_0/X (sg13g2_buf_16)
        1   20.1907    0.0253    0.0879    0.6062 ^ clock_balance_101/X (sg13g2_buf_4)
        6  216.6828    0.0271    0.0573    0.6635 ^ clock_tap_0_east_gates_2/X (sg13g2_buf_16)
        1   23.0928    0.0671    0.1933    0.8569 ^ _56293_/GCLK (sg13g2_slgcp_1)
        2   49.2118    0.0198    0.0704    0.9272 ^ clkbuf_0__27438_/X (sg13g2_buf_16)
        2   56.7603    0.0176    0.0509    0.9781 ^ clkbuf_1_1_0__27438_/X (sg13g2_buf_16)
        2   59.4795    0.0188    0.0611    1.0392 ^ clkbuf_2_3_0__27438_/X (sg13g2_buf_16)
        2   49.9531    0.0176    0.0565    1.0957 ^ clkbuf_3_7_0__27438_/X (sg13g2_buf_16)
        4   20.7034    0.0134    0.0501    1.1458 ^ clkbuf_4_14__f__27438_/X (sg13g2_buf_16)
                       0.0135    0.0017    1.1475 ^ u_lhc.g_queue[6].queue[183]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.1975   clock uncertainty
                                -0.0548    1.1427   clock reconvergence pessimism
                                -0.0996    1.0431   library hold time
                                           1.0431   data required time
   -------------------------------------------------------------------------------------
                                           1.0431   data required time
                                          -1.0699   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0269   slack (MET)

Checksums
---------

SHA-256 of release 1.1's database that the ECO started from, the ECO's
databases and GDS, and the views of release 1.2. The start database's sum
equals the one that ``runs/release-1.1.rst`` records. ``eco_count2`` is
``eco_count``'s layout, since no repair round ran.

===================================  ================================================================
file                                 SHA-256
===================================  ================================================================
eco2/6_final.odb                     ca07391d564211fa524373e05f774885fd1a9662f5aada67b30eac3b6f86d4cd
eco_count2/6_final.odb               5fe46c247d90b82811e07fb5bd13b94d4b0059f2589ee771682cea85abde1eae
eco_count2/6_final.gds               bac26c906725b9adf7b3b5e5efc5b8e813eedc47a08c10203a1995f65331d019
eco_count/6_final.odb                5fe46c247d90b82811e07fb5bd13b94d4b0059f2589ee771682cea85abde1eae
views_eco_count/jsf.gds              bac26c906725b9adf7b3b5e5efc5b8e813eedc47a08c10203a1995f65331d019
views_eco_count/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
views_eco_count/jsf.v                e0059c5d4b50f2d57d3090122fafee3c67b10b0e1ed2af63a96f44de1199a75e
views_eco_count/jsf_power.v          58f18041bd1a9fc3432f5f5d1974f3bbf73b511cc2fc1e7b3368d357f13b4f53
views_eco_count/jsf_scan_chains.txt  b97a5fb9af9ccb7a87c435180293ce44a44d27e01b192d8295e3d2054556e4da
views_eco_count/jsf_func.sdc         ebe86c019d591681d2817cd2cefa9983291ff7d181114b2b0e8c12232bc5c4df
views_eco_count/jsf_shift.sdc        aeb4c15a9ca66e786310284b761761e5a747c8c0b55804f11b80d618a78f4b5f
views_eco_count/jsf_func_slow.lib    8370de1cee953242eeb0beb8bb01c24310384b0a52709768c460135ada820737
views_eco_count/jsf_func_typ.lib     d0f32098d15c3d47ab78fdae5120075e3dee23a91deb7da15ebdc3e1af8d0c54
views_eco_count/jsf_func_fast.lib    efb5db59185834f97712aeb0c157c75320b6198ae4210579378e2d46c9fb4215
views_eco_count/jsf_shift_slow.lib   f13fb322a284dd34f775ac47e76defc328f31b1ad8e7d6254f5ced5bfff3764a
views_eco_count/jsf_shift_typ.lib    a6db4939452c8df25cd6a82e23bca7a9cde12510301dc452c186fb1188d1f5ba
views_eco_count/jsf_shift_fast.lib   e2c1ab873cdea14786749007874c57d5c46b43c79bba1b94d024c1476e44ae73
views_eco_count/jsf_slow.spef        274285abef67c576c387caadb8443992699568c0fb5573fa050175d50837777c
views_eco_count/jsf_typ.spef         aa7e89a8b1fba898cdb81db0aea60eb31b3ccc18413464d1119e43c0c0b9c9b5
views_eco_count/jsf_fast.spef        a32a002a44dfb3ecd7caadb183abb74a18c9c19ef97040a06f2a1e5879072fdb
===================================  ================================================================

Views
-----

``views/`` now holds release 1.2's views from this call
(``build/views_eco_count``), with their checksums in ``views/README.rst``.
Against release 1.1's views:

* ``jsf.lef`` is equal to release 1.1's (SHA-256 51ad8465...), so pins,
  outline, obstructions and supply pins are unchanged.
* ``jsf_scan_chains.txt`` has the three new flops: ``u_out.final_beat_counted``
  in chain 1, ``u_out.counted[1]`` in chain 3 and ``u_out.counted[0]`` in
  chain 5. The ECO writes the list's other names without the backslashes
  before brackets that release 1.1's list has, and the three new names with
  them. Both forms name the same instances, and scan-flush and the views
  check read both, but a tool that takes the names literally needs both.
* ``jsf_func.sdc`` and ``jsf_shift.sdc`` name other reference pins for the
  port budgets (for example ``bist_*`` against another register's clock pin),
  since ``constraints/func.sdc`` takes the register whose clock arrival is
  nearest the mean, and the arrivals moved with the rerouted clock nets. The
  delays and clocks are unchanged.
* The Liberty models, the netlists, the SPEF and the GDS differ as the
  layout does.

The patched bench on release 1.1's RTL
--------------------------------------

The ``faults`` entry of ``signoff/jsf_eco_count.toml`` puts release 1.1's
RTL back into the patched copy, and the bench must fail. In this call:

.. code-block:: text

   caught by bench:run/test=workload: BENCH FAIL [251970.8 ns] frame 1 (workload 1): ring reads count 301 framing 0, model gives count 298 framing 0

The bench of ``+test=edges`` fails in the same way on release 1.1's RTL, for
example ``test=edges,seed=3: BENCH FAIL [33811.1 ns] frame 3 (finding_2 kind
1 64x12): ring reads count 50 framing 0, model gives count 43 framing 0``
(all twelve runs fail, ``runs/eco-count-27.rst``).

History
-------

Run 27 (f7d3358, ``runs/eco-count-27.rst``) copied a new count adder into
the database, whose cells were placed away from their registers, and
missed setup at slow by 1.354 ns. Commit a1f864b hands the readers of
``weighted_q[1:0]`` and ``final_beat_q`` over to the new registers instead,
so that release 1.1's adder and frame result logic stay as they were placed
and routed, and places new cells that read any logic beside that logic.

Run 28 was one ``make signoff`` call on a fresh clone of a1f864b, set up as
run 29, from 04:36:19 to 06:38 UTC, exit status 2. Release 1.1's branch
passed as in run 29. On the ECO layout sign-off passed every check
(SIGNOFF PASS, 31 passed): 132 cells added, none removed or moved, 14,447
nets rerouted, setup +0.101 ns and hold +0.026 ns in ``func``. Our own
``make check-floorplan`` failed on the ECO layout: all three new flops had
joined chain 6 (1,191 flops against 1,187 and 1,188), and the script could
not trace chains and clocks through the delay cells of a routed layout:

.. code-block:: text

   FAIL  scan/enables  1 scan enables not driven from scan_en
   FAIL  scan/chain0  0 flops on clk u_in.entry_second\[10\]$_DFF_P_ is not on clk
   FAIL  scan/chain6  10 flops on clk u_ctrl.virtual_start\[15\]$_DFFE_PN0P_ is not on clk
   FAIL  scan/coverage  192 of 8493 scan flops on a chain
   CHECK FLOORPLAN FAIL: 10 items

Commit 413a569 stitches each new flop into one of the shortest ``clk``
chains after the nearest flop there, and lets the script follow delay cells
as buffers and pass antenna diodes. On run 28's layout the new script then
failed on the balance alone (``clk chains of 1187 1187 1188 1187 1188 1187
1191 flops``). As a bad input, ``tests/floorplan/tamper.tcl`` disconnected
the scan input of ``bist_dout[46]`` behind the hold cell ``hold28359`` in a
copy of run 29's ECO layout, and the script failed that chain:

.. code-block:: text

   FAIL  scan/chain5  639 flops on clk 0 scan inputs after 639 flops
   FAIL  scan/coverage  7944 of 8493 scan flops on a chain
   FAIL  scan/balance  clk chains of 1187 1188 1188 1188 1188 639 1188 flops
   CHECK FLOORPLAN FAIL: 3 items

``make ci`` of commit 413a569 fails, since its placement ran under ``make
-j 4`` and the flow's make then ran ``do-1_synth`` before the synthesised
netlist existed. Commit de6fd1b runs the placement in a make of its own;
CI passed there in 13 min 48 s beside run 29's sign-off.

Known weaknesses
----------------

* The new registers' resets load the root net of the reset tree
  (``_52134_/X``, 250.9 fF of the 300 fF limit at slow). Connecting each to
  the nearest leaf of the reset tree would keep that net as it was.
* ``jsf_scan_chains.txt`` mixes names with and without backslashes (Views).
* ``nets_rerouted`` is 14,303: the routine routes the clock nets with a
  non-default rule again, and the router moves many more.
