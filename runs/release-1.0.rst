Release 1.0: commit a7af6ee, run 20
====================================

Release 1.0 is commit a7af6ee. Its run, run 20, is one ``make signoff``
call on a fresh clone of that commit, made early in the session, with its
``build`` folder a link to an empty folder and an empty home. The
environment held only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE``; the call ran at the Makefile's 8 threads (``NUM_CORES``)
and nothing in the clone was changed, pulled or removed until it ended. It
started at 11:39:15 UTC and ended at 14:36:43 UTC (2 h 57 min) with exit
status 0. Sign-off's lock check compared the locked limits and passed.
After the call, ``signoff run signoff/jsf.toml --release
--out build/signoff-release -j 6`` in the same clone judged the same
layout with the release bars.

Commit fd31855, named release 1.0 before, ended its sign-off in SIGNOFF
FAIL (run 16, one driver at 300.2 fF against 300 fF). It was a release
candidate and is withdrawn.

Stages
------

A stage's end is the modification time of the last file it writes, and
its time runs from the end of the stage before (``python3
scripts/release_figures.py`` on the call's build folder; the ECO round
``eco2`` passed the first round's layout on, since sign-off's checks found
nothing to repair on it).

====================================  ===========  ==========
stage                                 ended (UTC)  time
====================================  ===========  ==========
synthesis                             11:40:09     1 min
floorplan, macros, grid, slices       11:40:46     1 min
global placement, scan stitching      11:43:59     3 min
repair and detailed placement         11:46:20     2 min
clock tree and repair                 11:48:34     2 min
global routing and repair             11:56:49     8 min
detailed routing and antenna rounds   13:33:24     1 h 37 min
fill, final report, GDS               13:35:46     2 min
sign-off checks on the flow's layout  13:39:12     3 min
ECO round eco                         13:56:20     17 min
sign-off checks on round eco          13:58:56     3 min
ECO round eco2                        13:58:56     0 min
signoff run --record                  14:30:11     31 min
make check-clock                      14:31:01     1 min
make check-slices, make scan-flush    14:32:17     1 min
make xcheck                           14:32:33     0 min
make check-floorplan                  14:32:45     0 min
make views                            14:36:43     4 min
whole call                            14:36:43     2 h 57 min
====================================  ===========  ==========

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call (the main checks, the
figures and the verdict; every other check passed too):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 360 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  lvs          10 of 10 items passed, 526 s
   PASS  ir           2 of 2 items passed, 558 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0219e+06 wire_length_um=3.8514e+06 power_mw=93.901 period_ns=8.333 setup_slack_ns=0.70203 hold_slack_ns=0.036023 timed_endpoints=39319 exceptions=16 excepted_endpoints=1758 max_delays_ns=8.333
   SIGNOFF PASS jsf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/jsf.toml --release --out build/signoff-release -j 6``
after the call:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 484 s
   PASS  electrical   19 of 19 items passed, 535 s
   PASS  slack        39 of 39 items passed, 536 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  drc          3 of 3 items passed, 629 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 704 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37564 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0219e+06 wire_length_um=3.8514e+06 power_mw=93.901 period_ns=8.333 setup_slack_ns=0.70203 hold_slack_ns=0.036023 timed_endpoints=39319 exceptions=16 excepted_endpoints=1758 max_delays_ns=8.333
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
``make views``             ``VIEWS PASS``
=========================  ==================================================

Worst paths
-----------

The worst setup path in ``func`` at the slow corner, as sign-off's report
gives it (``build/signoff/jsf/timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: bist_bm[36] (input port clocked by clk)
   Endpoint: g_memory[0].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.3619    0.0536    0.0253    0.0253 ^ clk (in)
        1   63.2553    0.0450    0.1255    0.1508 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  171.9439    0.0551    0.1352    0.2861 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  204.9684    0.1041    0.3389    0.6250 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  123.4109    0.0685    0.2274    0.8523 ^ clock_h1_1/X (sg13g2_buf_16)
        6  207.5882    0.0949    0.1992    1.0515 ^ clock_h2_3/X (sg13g2_buf_16)
        1    5.3749    0.0516    0.2646    1.3162 ^ clock_balance_33/X (sg13g2_dlygate4sd1_1)
        1   17.4499    0.0534    0.1562    1.4724 ^ clock_balance_99/X (sg13g2_buf_4)
        6  105.2924    0.0607    0.1369    1.6093 ^ clock_tap_3_east_gates_0/X (sg13g2_buf_16)
        1   17.6686    0.1273    0.2398    1.8491 ^ u_icg_blend.u_gate_clock_tap_3_east_net/GCLK (sg13g2_slgcp_1)
        4  100.8312    0.0611    0.1787    2.0279 ^ clkbuf_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        8  159.5891    0.0810    0.1655    2.1934 ^ clkbuf_2_2_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
        6   20.2807    0.0316    0.1366    2.3300 ^ clkbuf_5_20_0_clk_blend_clock_tap_3_east_net/X (sg13g2_buf_16)
                       0.0316    0.0005    2.3305 ^ u_blend.difference[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.3332    5.6637 ^ input external delay
        1    5.9556    0.0369    0.0081    5.6718 ^ bist_bm[36] (in)
        1    8.0762    0.0843    0.6176    6.2895 ^ hold27216/X (sg13g2_dlygate4sd3_1)
        2  151.8102    0.9603    0.7646    7.0541 ^ input8317/X (sg13g2_buf_1)
        1   82.8278    0.1901    0.6275    7.6816 ^ place25502/X (sg13g2_buf_4)
        1  232.2941    0.1813    0.2774    7.9591 ^ wire26447/X (sg13g2_buf_8)
        3  221.7962    0.1869    0.4372    8.3963 ^ wire27904/X (sg13g2_buf_8)
        2   33.4219    0.1231    0.3452    8.7415 ^ place25501/X (sg13g2_buf_2)
        1  162.3131    1.0245    0.8430    9.5845 ^ place25500/X (sg13g2_buf_1)
        2   52.1095    0.1404    0.5682   10.1528 ^ wire25841/X (sg13g2_buf_4)
                       0.1890    0.0109   10.1636 ^ g_memory[0].u_sram.u_macro/A_BIST_BM[36] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                          10.1636   data arrival time
   
                                 8.3330    8.3330   clock clk (rise edge)
                                 0.0000    8.3330   clock source latency
        1   18.3619    0.0536    0.0229    8.3559 ^ clk (in)
        1   63.2553    0.0450    0.1136    8.4695 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  171.9439    0.0551    0.1224    8.5918 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  204.9684    0.1041    0.3066    8.8985 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  115.8250    0.0671    0.2002    9.0987 ^ clock_h1_0/X (sg13g2_buf_16)
       19  201.8868    0.0936    0.1610    9.2597 ^ clock_h2_0/X (sg13g2_buf_16)
        1   16.9771    0.1390    0.7062    9.9658 ^ clock_balance_92/X (sg13g2_dlygate4sd3_1)
        2   68.5145    0.0504    0.1573   10.1232 ^ clock_tap_0_channel/X (sg13g2_buf_16)
        2   43.5741    0.0386    0.1145   10.2376 ^ clkbuf_0_clock_tap_0_channel_net/X (sg13g2_buf_16)
        2   16.2829    0.0286    0.0956   10.3333 ^ clkbuf_1_0__f_clock_tap_0_channel_net/X (sg13g2_buf_16)
                       0.0382    0.0010   10.3342 ^ g_memory[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                -0.2500   10.0842   clock uncertainty
                                 0.0000   10.0842   clock reconvergence pessimism
                                 0.7814   10.8657   library setup time
                                          10.8657   data required time
   -------------------------------------------------------------------------------------
                                          10.8657   data required time
                                         -10.1636   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7020   slack (MET)

The worst hold path in ``func`` at the fast corner
(``build/signoff/jsf/timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   Startpoint: bist_din[5] (input port clocked by clk)
   Endpoint: g_memory[7].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.3023    0.0236    0.0111    0.0111 ^ clk (in)
        1   55.5756    0.0181    0.0457    0.0569 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  140.9738    0.0177    0.0532    0.1100 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  172.7966    0.0338    0.1706    0.2807 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  102.7554    0.0261    0.0994    0.3801 ^ clock_h1_0/X (sg13g2_buf_16)
       10  246.7436    0.0279    0.0706    0.4507 ^ clock_h2_1/X (sg13g2_buf_16)
        7  179.4299    0.0360    0.1017    0.5524 ^ clock_tap_1_west_gates_1/X (sg13g2_buf_16)
        1    6.7381    0.0195    0.1027    0.6551 ^ clock_balance_43/X (sg13g2_buf_4)
        1   20.6578    0.0610    0.0876    0.7428 ^ _56327_/GCLK (sg13g2_slgcp_1)
        2   47.2946    0.0192    0.0604    0.8031 ^ clkbuf_0__27472_/X (sg13g2_buf_16)
        2   62.5235    0.0192    0.0502    0.8534 ^ clkbuf_1_0_0__27472_/X (sg13g2_buf_16)
        4   93.5974    0.0228    0.0525    0.9058 ^ clkbuf_2_0_0__27472_/X (sg13g2_buf_16)
        4   43.2445    0.0171    0.0571    0.9630 ^ clkbuf_4_2_0__27472_/X (sg13g2_buf_16)
                       0.0191    0.0052    0.9681 ^ u_lhc.g_queue[6].queue[5]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 0.0000    0.9681 v input external delay
        1    5.3546    0.0123    0.0027    0.9708 v bist_din[5] (in)
        1   53.7535    0.1175    0.1058    1.0767 v input8407/X (sg13g2_buf_1)
        2  107.8222    0.2324    0.2058    1.2824 v place25117/X (sg13g2_buf_1)
        3   99.7222    0.0648    0.1678    1.4502 v place25116/X (sg13g2_buf_4)
                       0.0876    0.0057    1.4560 v g_memory[7].u_sram.u_macro/A_BIST_DIN[5] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4560   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.3023    0.0236    0.0123    0.0123 ^ clk (in)
        1   55.5756    0.0181    0.0506    0.0629 ^ clock_trunk_0/X (sg13g2_buf_16)
        1  140.9738    0.0177    0.0588    0.1216 ^ clock_trunk_north_1/X (sg13g2_buf_16)
        2  172.7966    0.0338    0.1886    0.3102 ^ clock_trunk_east_1/X (sg13g2_buf_16)
        2  102.7554    0.0261    0.1098    0.4201 ^ clock_h1_0/X (sg13g2_buf_16)
       10  246.7436    0.0279    0.0781    0.4981 ^ clock_h2_1/X (sg13g2_buf_16)
        1    5.0938    0.0211    0.2425    0.7407 ^ clock_balance_87/X (sg13g2_dlygate4sd1_1)
        1    4.4070    0.0156    0.0569    0.7975 ^ clock_balance_88/X (sg13g2_buf_4)
        1    4.8301    0.0156    0.0545    0.8521 ^ clock_balance_104/X (sg13g2_buf_4)
        1   19.4580    0.0238    0.0626    0.9146 ^ clock_balance_105/X (sg13g2_buf_4)
        2   70.6766    0.0203    0.0534    0.9680 ^ clock_tap_1_channel/X (sg13g2_buf_16)
        2   47.1003    0.0174    0.0569    1.0249 ^ clkbuf_0_clock_tap_1_channel_net/X (sg13g2_buf_16)
        2   13.7104    0.0123    0.0478    1.0727 ^ clkbuf_1_1__f_clock_tap_1_channel_net/X (sg13g2_buf_16)
                       0.0164    0.0009    1.0736 ^ g_memory[7].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1236   clock uncertainty
                                 0.0000    1.1236   clock reconvergence pessimism
                                 0.2964    1.4199   library hold time
                                           1.4199   data required time
   -------------------------------------------------------------------------------------
                                           1.4199   data required time
                                          -1.4560   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0360   slack (MET)

Checksums
---------

SHA-256 of the signed-off database, the flow's layout before the ECO and
every delivered view, with each compared with the same file of run 18
(``scripts/release_figures.py``). The GDS, the SPEF files and the netlists
are given by checksum alone and rebuilt by ``make signoff``. The LEF, the
Liberty models, the SDC files and the scan chain list are committed under
``views/``.

=========================  ================================================================  =======================
file                       SHA-256                                                           against the other build
=========================  ================================================================  =======================
eco2/6_final.odb           8c2dd71e3e296ed3bc933dd7c64838fc59bc2f0f488abab5166ba50dc9512433  equal
eco2/6_final.gds           a3fd2d0ee456c9a92683c22baac63e920c8c9d24c6894d1c6ad4f37b568e2a95  differs
base/6_1_fill.odb          f5268b24db019b1d1c5970b9416f2369d8ee3dbce554ecb1f17a40c7083596f7  equal
views/jsf.gds              a3fd2d0ee456c9a92683c22baac63e920c8c9d24c6894d1c6ad4f37b568e2a95  differs
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc  equal
views/jsf.v                b8633202ba6a0b43b9b12cdfc216d215debeefd511f555d255e00b1a63921bf6  equal
views/jsf_power.v          deb1d8ba4fab37f6f1edfb222d91f98158d97f39f299bc8680521aa955ae38af  equal
views/jsf_scan_chains.txt  05059a9282f915e4dfb5e329867679c9eca44b2603ab456f8faf4fd2256854ba  equal
views/jsf_func.sdc         f40f5f16b13fb45d7cbc30747132c2a84b6af3bc4da2caf90b6f40fbfb425ba9  equal
views/jsf_shift.sdc        45ce69cbece6e0a4d8ee81056ab3801737cd83bbc4a200cb2093f52640ecc16b  equal
views/jsf_func_slow.lib    6ad1e896059ed7b9ff756a0dcc1e1f1455c29a85ed2337b3e0487bc63e2644c2  equal
views/jsf_func_typ.lib     4c54a517fe975c5dcf19b271dc1c9b18d2a3daf053e62c60916f7b28f67d23b3  equal
views/jsf_func_fast.lib    2984e36bcac92a4b810d05f360131bab4a471fd36beb9d75f692c469e617a302  equal
views/jsf_shift_slow.lib   b6047c55d3ffeeba0271eb1c01c429ab062df64727a0b32fd3c81b57aa97b8d3  equal
views/jsf_shift_typ.lib    a354a97c1b815074e06f9f093d25d3a3e0eea882c2e83b0ea51f5517efb24e91  equal
views/jsf_shift_fast.lib   2bad3e5cb21df9a6df7c282b38ce2e6043313648f820af0dc3b3ca8f1b647bbb  equal
views/jsf_slow.spef        1986e3b698f78bc7420606fe0cec968a95ad39ccbcd1b16ed1074c40790a7e53  differs
views/jsf_typ.spef         8fbbe7703ca93e15b169a4355e6110cb59a903ac29597c1a3ea14acaa4ab1d3a  differs
views/jsf_fast.spef        7bee4f3e529f08e18c9012d11249420fd1ffa38fb70bc1f3909bc1e8a09f842c  differs
=========================  ================================================================  =======================

The signed-off database (``eco2/6_final.odb``) and the flow's layout are
the same files as run 18's, and so are the LEF, both netlists, the scan
chain list, both SDC files and all six Liberty models. The GDS differs from
run 18's only in the dates that its header and each structure carry:
``strmcmp`` (KLayout) finds no difference between the two, and finds
differences between this GDS and run 16's. Each SPEF differs from run 18's
only in its ``*DATE`` line. The LEF's checksum is also that of the
fresh-checkout trial of a7af6ee that preceded this run; its GDS checksum
differs from this one, which the header dates explain, since that trial's
GDS was not at hand to compare.
