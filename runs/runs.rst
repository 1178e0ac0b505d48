Flow runs
=========

Each row is a run that decided something. Up to run 6, setup and hold are
at the slow corner with ideal clocks and placement parasitics (5% derates, 0.25 ns setup
and 0.05 ns hold uncertainty). Hold is not repaired before the clock tree, so
its figure only shows the size of the later repair. Overflow and DRC are not
reached until global and detailed routing run. Cell area is the standard-cell
area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 1
     - snapshot before commit 90aee60
     - detailed placement
     - -1.34
     - not kept
     - not kept
     - not run
     - not run
     - 0.63 (synthesis)
     - ``place-1-3.rst``
   * - 2
     - snapshot before commit 90aee60
     - detailed placement
     - -10.91
     - -1,695
     - not kept
     - not run
     - not run
     - 0.583 (synthesis)
     - ``place-1-3.rst``
   * - 3
     - 90aee60, reach 16, slices placed
     - detailed placement
     - -1.01
     - -100.15
     - -0.60
     - not run
     - not run
     - 0.769
     - ``place-1-3.rst``
   * - 4
     - snapshot before commit 7d55c24, reach 24, slices placed
     - detailed placement
     - +0.17
     - 0.00
     - -0.79
     - not run
     - not run
     - 0.868
     - ``place-4.rst``
   * - 5
     - d534b9d (RTL of 7d55c24), reach 24, slices placed
     - detailed placement
     - +0.70
     - 0.00
     - -0.58
     - not run
     - not run
     - 0.862
     - ``place-5.rst``
   * - 6
     - c212147 (RTL of 7d55c24), planned clock tree
     - global routing, stopped
     - +0.12 after the tree
     - 0.00
     - +0.06 (fast +0.03)
     - 19,691 edges after 25 iterations
     - not run
     - 0.98
     - ``cts-6.rst``
   * - 7
     - d3ed79a (RTL of 7d55c24), 165 um channels, Metal5 open to global routing
     - global routing, failed
     - -0.89 after the tree (on a ``scan_en`` path that sign-off holds at 0)
     - -38.7
     - +0.05
     - 18 after 50 iterations
     - not run
     - not kept
     - ``route-10.rst``
   * - 8
     - 9b42a1e (RTL of 7d55c24), gate buffers, balancing to single pins
     - global routing, failed in antenna repair
     - +0.019 at global routing
     - 0.00
     - +0.05
     - 0; the second round of antenna repair then stopped on congestion
     - not run
     - 0.97
     - ``route-10.rst``
   * - 10
     - netlist and tree of 9b42a1e (RTL of 7d55c24), routing settings of
       7ef1b1c and later
     - GDS and whole sign-off
     - -0.455 extracted (func, slow)
     - -6.04
     - met at every corner
     - 0
     - 27 router shorts, 4 in sign-off
     - 0.99
     - ``route-10.rst``
   * - 11
     - 238a4b2 (RTL of 7d55c24), gate feeds, fanout split, setup margin 0.2 ns
     - GDS and sign-off of the flow's layout; then the ECO stage
     - -0.422 extracted (func, slow), flow's layout
     - -5.12
     - -0.114 (typ), flow's layout
     - 0
     - 6 router shorts, none in sign-off
     - 1.00
     - ``route-11.rst``
   * - 11 ECO
     - 329867d on run 11's layout
     - ECO stage and sign-off of its layout
     - -1.766 extracted (func, slow), on ``bist_bm`` paths
     - -23.0
     - +0.020 (fast)
     - not run
     - 11 router shorts, none in sign-off; 71 antenna nets
     - 1.00
     - ``route-11.rst``
   * - 12
     - fc19daa (RTL of 7d55c24), layer capacitance matched to sign-off,
       repair margins, tie cells at their loads
     - GDS and sign-off of the flow's layout
     - +0.319 extracted (func, slow), flow's layout
     - 0.00
     - +0.027 (fast), flow's layout
     - 0
     - 31 router shorts, 1 in sign-off
     - 1.005
     - ``route-12.rst``
   * - 12 ECO
     - 8d55248, two rounds on run 12's layout
     - ECO stage and sign-off of its layout
     - -0.115 extracted (func, slow), through an ECO delay cell
     - -0.70
     - +0.054 (fast)
     - not run
     - ``clock_h2_2_net`` open in sign-off
     - 1.006
     - ``route-12.rst``
   * - 13
     - f72d759, ECO on run 12's layout, clock nets routed whole
     - ECO stage and sign-off of its layout
     - +0.219 extracted (func, slow)
     - 0.00
     - +0.013 (fast)
     - not run
     - 13 router shorts after the first session, none after the last; none in sign-off
     - 1.006
     - ``route-13.rst``
   * - 14
     - 28a6db5 and 506a4af, ``make signoff`` on clean checkouts
     - detailed routing; stopped in the fill step (DPL-0033, an upsized
       fixed register past its row end)
     - not reached
     - not reached
     - not reached
     - 0 (506a4af)
     - 7 router violations (506a4af)
     - not reached
     - ``route-14.rst``
   * - 15
     - a663e94 and 48b8d8c, ``make signoff`` on a clean checkout
     - GDS, ECO and whole sign-off: SIGNOFF FAIL on one antenna net
     - +0.113 extracted (func, slow); +0.492 on the flow's layout
     - 0.00
     - +0.036 (fast); +0.020 on the flow's layout
     - 0
     - 0 in sign-off (DRC, LVS, routing); 1 antenna net
     - 1.006
     - ``route-15.rst``
   * - 16
     - 769ed80 then fd31855, ``make signoff`` on a clean checkout in two calls
     - GDS, two ECO rounds and whole sign-off: SIGNOFF FAIL on one driver at
       300.2 fF against 300 fF; fd31855 was a release candidate and is
       withdrawn
     - +0.617 extracted (func, slow); +0.543 on the flow's layout
     - 0.00
     - +0.040 (fast); +0.040 on the flow's layout
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.015
     - ``route-16.rst``, ``release-16.rst``
   * - 17
     - 3548710, ``make signoff`` on a clean checkout
     - flow's layout, then stopped in the first ECO round; the layout is the
       same file as run 18's
     - +0.410 extracted (func, slow) on the flow's layout
     - 0.00
     - +0.035 (fast) on the flow's layout
     - 0
     - 1 Metal5 short and 1 driver at 331.9 fF in sign-off's checks
     - not judged
     - ``route-18.rst``
   * - 18
     - 820aad8 with 52077a8 pulled in during detailed routing, ``make
       signoff`` on a clean checkout in one call
     - GDS, one ECO round and whole sign-off: SIGNOFF PASS
     - +0.702 extracted (func, slow); +0.410 on the flow's layout
     - 0.00
     - +0.036 (fast); +0.035 on the flow's layout
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.022
     - ``route-18.rst``
   * - 19
     - 52077a8, ``make signoff`` on a clean checkout
     - flow's layout, then stopped; the layout is the same file as run 18's
     - as run 18's flow layout
     - 0.00
     - as run 18's flow layout
     - 0
     - as run 18's flow layout
     - not judged
     - ``route-18.rst``
   * - 20
     - a7af6ee, ``make signoff`` on a fresh clone in one call, untouched
       until it ended; release 1.0
     - GDS, one ECO round and whole sign-off: SIGNOFF PASS (29 checks),
       ``--release`` SIGNOFF PASS (30); the same databases as run 18's
     - +0.702 extracted (func, slow); +0.410 on the flow's layout
     - 0.00
     - +0.036 (fast); +0.035 on the flow's layout
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.022
     - ``release-1.0.rst``
   * - 21
     - e2f54f7 (kit's Liberty in sign-off, SRAM hold margin on A_BIST_CLK),
       ``make signoff`` on a fresh clone
     - stopped in the clock tree step: the fanout split met an H-tree net
       with dont_touch (ODB-0373) after global placement had come out
       different from run 20's
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``release-1.1.rst``
   * - 22
     - 6a5f3b1 (fanout split of tree nets), ``make signoff`` on a fresh clone
     - stopped in global routing: 1 track of overflow in 4 gcells below the
       SRAM strip, on the placement of run 21
     - not reached
     - not reached
     - not reached
     - overflow 1 (Metal4 and Metal5)
     - not reached
     - not reached
     - ``release-1.1.rst``
   * - 23
     - 5416eec (BIST hold margin only after the tree), ``make signoff`` on
       a fresh clone
     - GDS, two ECO rounds and whole sign-off with the kit's Liberty:
       SIGNOFF FAIL on one open net (``scan_in[4]``, unrouted by the
       second round's routing); every own script passed
     - +0.263 extracted (func, slow); +0.078 on the flow's layout
     - 0.00
     - +0.021 (fast); -0.066 on the flow's layout
     - 0
     - 1 open in sign-off (routing, LVS, parasitics); DRC and antenna clean
     - 1.025
     - ``release-1.1.rst``
   * - 24
     - f612484 (ECO routes again where a net is left without wires),
       ``make signoff`` on a fresh clone: release 1.1
     - GDS, two ECO rounds and whole sign-off with the kit's Liberty:
       SIGNOFF PASS (29 checks, lock compared), ``--release`` SIGNOFF PASS
       (30, record 17 of 17); every own script passed
     - +0.262 extracted (func, slow); +0.078 on the flow's layout
     - 0.00
     - +0.021 (fast); -0.066 on the flow's layout
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.025
     - ``release-1.1.rst``
   * - 25
     - ea1a0d1, ``make eco`` on a fresh clone in an empty folder
     - release 1.1's ECO layout rebuilt: ``eco2/6_final.odb`` equal to run
       24's by SHA-256
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - 1.025
     - ``eco-count-27.rst``
   * - 26
     - ECO trials of the frame count on run 24's database (f42ac75 to
       474146e)
     - ECO edit, routing and sign-off's routing checks; frozen and equiv
       passed on a trial
     - -0.285 (func, slow, sign-off, fourth trial)
     - not kept
     - not kept
     - 0
     - 0 in sign-off (routing)
     - not kept
     - ``eco-count-27.rst``
   * - 27
     - f7d3358, ``make signoff`` on a fresh clone with run 25's flow
     - release 1.1 SIGNOFF PASS (29, figures of run 24); ECO layout routed,
       antenna clean; repair round stopped on setup, no ECO sign-off
     - -1.354 on the ECO layout (func, slow, ``u_out.counted[0]`` to
       ``u_out.total[21]``)
     - -7.283
     - +0.023 (fast) on the ECO layout
     - 0
     - 0 in sign-off (routing, antenna)
     - not judged
     - ``eco-count-27.rst``
   * - 28
     - a1f864b (handovers to the new registers), ``make signoff`` on a fresh
       clone with run 25's flow
     - release 1.1 SIGNOFF PASS; ECO layout SIGNOFF PASS (31 passed, 132
       cells added, 0 removed, 14,447 nets rerouted); ``make
       check-floorplan`` failed on the ECO layout (chain 6 at 1,191 flops,
       delay cells not traced), exit status 2
     - +0.101 (func, slow, ECO layout)
     - 0.00
     - +0.026 (fast)
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.027
     - ``release-1.2.rst``
   * - 29
     - 413a569, ``make signoff`` on a fresh clone with run 25's flow:
       release 1.2
     - release 1.1 SIGNOFF PASS (29, figures of run 24); ECO layout SIGNOFF
       PASS (31 passed, goals met: 132 cells added, 0 removed, 0 moved,
       14,303 nets rerouted); every own script passed on both layouts
     - +0.241 extracted (func, slow)
     - 0.00
     - +0.027 (fast)
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - 1.027
     - ``release-1.2.rst``
   * - 30
     - b7581a8 (frame count in the RTL), release 1.2's flow, commit feb0416
     - sign-off's layout checks on the flow's layout
     - +0.067 extracted (func, slow)
     - not kept
     - -0.008 extracted (fast, one scan path)
     - 0
     - 0 in sign-off (DRC, LVS, routing, antenna)
     - not kept
     - ``trials-1.3.rst``
   * - 31
     - b7581a8, setup margin 0.6 ns in one repair call
     - global routing
     - +0.573 (register paths, sign-off constraints)
     - not kept
     - -0.041 (fast, one scan path)
     - 0
     - not run
     - not kept
     - ``trials-1.3.rst``
   * - 32
     - b7581a8, clock tree changes (three trials)
     - clock tree, one global routing
     - +0.166 (flow report)
     - not kept
     - +0.043 (flow report)
     - 0
     - not run
     - not kept
     - ``trials-1.3.rst``
   * - 33
     - b7581a8, BIST input hook
     - global routing
     - +0.738 (sign-off constraints)
     - not kept
     - +0.031 (sign-off constraints)
     - 0
     - not run
     - not kept
     - ``trials-1.3.rst``
   * - 34
     - b7581a8, layer values and repair on the final routes; routing again
       on release 1.1's flow layout
     - global routing; detailed routing iterations 0 and 1
     - +0.514 (register paths, sign-off constraints)
     - not kept
     - +0.050 (flow report)
     - 0 (9 to 1,778 with Metal5 held back)
     - 2,434 Metal5 shorts at iteration 0; 6 to 0 on release 1.1's layout
     - not kept
     - ``trials-1.3.rst``
   * - 35
     - f10c37b, ``make signoff`` on a fresh clone with an empty build
     - stopped in detailed routing; its flow to global routing kept for run 36
     - +0.711 at global routing (sign-off constraints)
     - not kept
     - +0.048 at global routing (fast)
     - 0
     - not reached
     - not kept
     - ``route-36.rst``
   * - 36
     - f9ccfd9, ``make signoff`` on a fresh clone with run 35's flow
     - SIGNOFF FAIL: routing, antenna, LVS, slack (hold), electrical
       (slew), goals (hold); clk insertion 2.419 ns at slow
     - +0.701 extracted (func, slow)
     - 0.00
     - -0.017 (fast, 4 scan paths)
     - 0
     - 1 Metal5 short in sign-off (router: 40), 1 antenna net, DRC 0
     - 0.975
     - ``route-36.rst``
   * - 37
     - 633c035, BIST trunks below the macros
     - global routing, stopped with 6 overflowing edges (GRT-0116)
     - not reached
     - not reached
     - not reached
     - 6
     - not reached
     - not kept
     - ``trials-1.3.rst``
   * - 38
     - 81d57b8 and one-row SRAM stacks, registers kept at their size from
       placement, hold repaired to 0.10 ns
     - global routing
     - +0.546 at global routing (sign-off constraints)
     - 0.00
     - +0.100 at global routing (fast)
     - 0
     - not reached
     - not kept
     - ``trials-1.3.rst``
   * - 39
     - as run 38, hold repaired to 0.13 ns, slew on the final routes to 40%
     - global routing; its flow continued in run 40
     - +0.566 at global routing (sign-off constraints)
     - 0.00
     - +0.100 at global routing (fast, sign-off constraints)
     - 0
     - not reached
     - not kept
     - ``trials-1.3.rst``
   * - 40
     - e22a0bb, ``make signoff`` on a fresh clone with run 39's flow
     - SIGNOFF FAIL: six stale rows of ``signoff/pending``, goal
       ``hold_slack_ns`` open; clk insertion 2.356 ns at slow
     - +0.687 extracted (func, slow)
     - 0.00
     - +0.017 (fast, 1 scan path under the +0.020 goal)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.004
     - ``route-40.rst``
   * - 41
     - 7cccfc4, ``make signoff`` on a fresh clone with run 40's flow, hold
       repaired to 0.18 ns
     - stopped in detailed routing, after global routing
     - +0.167 at global routing (sign-off constraints)
     - 0.00
     - +0.100 or more at global routing (fast, sign-off constraints)
     - 0
     - not reached
     - not kept
     - ``trials-1.3.rst``
   * - 42
     - 1795a89, ``make signoff`` on a fresh clone with run 40's flow,
       release 1.3
     - SIGNOFF PASS with ``--record`` and ``--release``; clk insertion
       2.315 ns at slow
     - +0.704 extracted (func, slow)
     - 0.00
     - +0.094 (fast)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.013
     - ``release-1.3.rst``
   * - 43
     - 13408c9 (BIST entry and early end mended, line offsets at their
       widths), ``make signoff`` on a fresh clone with an empty build
       folder
     - flow to GDS, router 0 violations and 0 antenna nets; its sign-off
       stopped after 2 minutes for run 44, which reuses the flow
     - +0.93 (flow report)
     - 0.00
     - +0.06 (flow report)
     - 0
     - router 0, antenna 0
     - 1.010
     - ``release-1.4.rst``
   * - 44
     - b471696, ``make signoff`` on a fresh clone with run 43's flow
     - SIGNOFF PASS with ``--record`` and ``--release``; clk insertion
       2.267 ns at slow; not released, since synthesis still dropped 6
       line-offset bits of lines 0 and 1
     - +0.683 extracted (func, slow)
     - 0.00
     - +0.067 (fast)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.010
     - ``release-1.4.rst``
   * - 45
     - 7bbb382 (every line offset at its width), ``make signoff`` on a
       fresh clone with an empty build folder
     - SIGNOFF PASS with ``--record``; the call ended with status 2 in our
       scan flush self-test (a bus bit written as a bit select), mended in
       6c3f964; clk insertion 2.294 ns at slow
     - +0.813 extracted (func, slow)
     - 0.00
     - +0.088 (fast)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.008
     - ``release-1.4.rst``
   * - 46
     - 72c80e3, ``make signoff`` on a fresh clone with run 45's flow,
       release 1.4
     - SIGNOFF PASS with ``--record`` and ``--release``; clk insertion
       2.294 ns at slow
     - +0.813 extracted (func, slow)
     - 0.00
     - +0.088 (fast)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.008
     - ``release-1.4.rst``
   * - 47
     - ef86d14 (release 1.4's flow), the stages after the clock tree again
       from run 48's, then ``scripts/antenna_strict.sh`` on its GDS
     - GDS; its final database equals release 1.4's bit for bit; the
       strict antenna deck finds four inputs over the limit, SRAM 2's
       ``A_ADDR[5]`` at 234.6 on Metal2 the worst
     - as run 46
     - as run 46
     - as run 46
     - 0
     - router 0
     - 1.008
     - ``release-1.5.rst``
   * - 48
     - 1ed6a5c (diodes at the SRAMs), ``make final`` from an empty folder
     - GDS; 2,784 SRAM diodes; the strict deck finds two standard-cell
       gates on Metal4 at 200.3 and 201.7
     - not signed off
     - not signed off
     - not signed off
     - 0
     - router 0, antenna 0
     - not signed off
     - ``release-1.5.rst``
   * - 49
     - 1ed6a5c, ``make signoff`` on a fresh clone with run 48's flow
     - stopped by hand: the strict deck ran as a second make, which wrote
       the stage keys beside the first and stopped (mended in 97a1671)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - ``release-1.5.rst``
   * - 50
     - 97a1671 with ``repair_antennas -ratio_margin 10`` in the routing
       passes (not committed), detailed routing from run 48's global routes
     - GDS; the margin repair put diodes on no net, since it lowers no
       cumulative limit
     - not signed off
     - not signed off
     - not signed off
     - 0
     - router 0, antenna 0
     - not signed off
     - ``release-1.5.rst``
   * - 51
     - 98000be (routing passes within 90% of the antenna limits), detailed
       routing from run 48's global routes
     - GDS; 31, 4 and 0 nets over 90% of the limits after the routings
     - not signed off
     - not signed off
     - not signed off
     - 0
     - router 0, antenna 0
     - not signed off
     - ``release-1.5.rst``
   * - 52
     - 98000be, ``make signoff`` on a fresh clone with run 51's flow
     - stopped by hand: the strict deck ran in full but KLayout wrote its
       report under the GDS's folder, so the check failed (mended in
       4395471)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - ``release-1.5.rst``
   * - 53
     - 4395471, ``make signoff`` on a fresh clone with run 51's flow,
       release 1.5
     - SIGNOFF PASS with ``--record`` and ``--release``; strict antenna
       deck with no gate over the limit; clk insertion 2.306 ns at slow
     - +0.804 extracted (func, slow)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0, router 0, antenna 0, LVS clean
     - 1.025
     - ``release-1.5.rst``
