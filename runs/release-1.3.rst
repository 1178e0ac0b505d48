Release 1.3: commit 1795a89, run 42
===================================

Release 1.3 is commit 1795a89. It builds release 1.2's function again from
the RTL, with the frame count in ``rtl/``, and signs off the flow's own
routed layout with no repair round. Outline, pins and pin order, macro
sites and orientations and every slice register's site are release 1.2's,
and ``jsf.lef`` equals release 1.2's.

Its run, run 42, is one ``make signoff`` call on a fresh clone of that
commit, with an empty home and an environment of ``PATH``, ``PDK_ROOT``,
``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only, at the Makefile's 8
threads. The clone's ``build`` folder was a link to a new folder that held a
copy of run 40's ``build/flow``. The content keys of synthesis, floorplan
and placement were equal in the clone, so the call ran the flow from the
clock tree on. Those three stages were built in run 38, in a clone whose
flow files had the content of this commit. Nothing in the clone was changed
until the call ended. It started at 17:34:15 UTC and ended at 18:37:09 UTC
(1 h 03 min) with exit status 0. After the call, in the same clone and
with the same environment, ``signoff run signoff/jsf.toml --release --out
build/signoff-release-jsf -j 7`` ran from 18:37:42 to 18:49:56 UTC. A
first start of that run was stopped after 11 seconds and started again with
the call's environment.

Rebuild from an empty folder
----------------------------

To show that the copied stages rebuild from the committed files, ``make
final`` ran on another fresh clone of commit 1795a89 with an empty build
folder, the same environment and the Makefile's 8 threads, from 18:36:16
to 19:09:28 UTC, beside the ``--release`` run. Its ``6_final.odb`` and
``6_1_fill.odb`` are equal bit for bit to run 42's (SHA-256 0c80aed8... and
74683352...). Its ``6_final.gds`` differs from run 42's in 1,260 bytes, all
inside the time stamps of the library's and the structures' header records
(BGNLIB and BGNSTR). Sign-off and our scripts were not run on it.

Stages
------

``python3 scripts/release_figures.py`` on the call's build folder, from run
38's synthesis. The clock tree's time runs from run 38's placement, 1 h 34
min before the call began. Detailed routing ended its 64 iterations at 0
violations, the antenna rounds left no antenna net, and no pass routed
anything again.

===================================  ===========  ==========
stage                                ended (UTC)  time
===================================  ===========  ==========
synthesis                            15:40:21     4 min
floorplan, macros, grid, slices      15:40:56     1 min
global placement, scan stitching     15:43:38     3 min
repair and detailed placement        15:45:44     2 min
clock tree and repair                17:36:20     2 min in the call
global routing and repair            17:41:08     5 min
detailed routing and antenna rounds  17:59:45     19 min
fill, final report, GDS              18:01:51     2 min
LEF of the views                     18:01:55     0 min
signoff run --record                 18:31:44     30 min
make check-clock                     18:32:14     1 min
make check-slices, make scan-flush   18:33:23     1 min
make xcheck                          18:33:27     0 min
make check-floorplan                 18:33:37     0 min
make views                           18:37:09     4 min
===================================  ===========  ==========

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 306 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  lvs          10 of 10 items passed, 414 s
   PASS  ir           2 of 2 items passed, 487 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37318 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0126e+06 wire_length_um=3.4421e+06 power_mw=85.076 period_ns=8.333 setup_slack_ns=0.70403 hold_slack_ns=0.093999 timed_endpoints=39336 exceptions=16 excepted_endpoints=1762 max_delays_ns=8.333
   SIGNOFF PASS jsf: 31 passed; not applicable: frozen, levels, record

``signoff run signoff/jsf.toml --release --out build/signoff-release-jsf -j
7`` after the call, 18:37:42 to 18:49:56 UTC:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 344 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  lvs          10 of 10 items passed, 564 s
   PASS  drc          3 of 3 items passed, 590 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 608 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37318 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0126e+06 wire_length_um=3.4421e+06 power_mw=85.076 period_ns=8.333 setup_slack_ns=0.70403 hold_slack_ns=0.093999 timed_endpoints=39336 exceptions=16 excepted_endpoints=1762 max_delays_ns=8.333
   SIGNOFF PASS jsf: 32 passed; not applicable: frozen, levels

The ``--release`` run's DRC left out the kit's extra rules, as its note
says; the ``--record`` run inside the call ran all 862 rules.

Every check of both runs passed. ``rebuilt`` passed: the LEF just built
equals ``views/jsf.lef``, release 1.2's. ``faults`` passed: the bench
rejects release 1.1's RTL (``tests/faults/release-1.1-rtl.patch``).
``signoff/pending`` does not exist at this commit, so no item is open.

The scripts of our own that the call ran, on the flow's layout:

* ``make check-clock``: CLOCK PASS, with the release target of 2.55 ns
  insertion and 0.45 ns skew at slow met.
* ``make reset-tree``: RESET TREE DONE, figures below.
* ``make check-slices``: PASS slices, all 3,616 slice registers on their
  sites.
* ``make scan-flush``: SCAN PASS on all eight chains; its self-test, the
  netlist with chain 3 one flop short, failed on chain 3 alone as it must;
  names: all 8,428 bus bits escaped.
* ``make xcheck``: XCHECK PASS.
* ``make check-floorplan`` on the routed layout: CHECK FLOORPLAN PASS.
* ``make views``: VIEWS PASS, the models within 0.0032 ns of the block on
  166 to 172 sampled arcs of each mode and corner.

No repair round ran: ``make signoff`` runs none, and ``make eco`` was not
run on this layout.

Targets
-------

The targets of release 1.3 against release 1.2 (run 29), with release
1.0's setup and insertion beside them (run 20, Liberty revision 0.1.3).
Figures at slow unless named.

=========================================  ============  ===============  ===============
target                                     release 1.0   release 1.2      release 1.3
=========================================  ============  ===============  ===============
setup WNS, at least +0.50 ns (goal)        +0.702 ns     +0.241 ns        +0.704 ns
hold WNS, at least +0.020 ns (goal)        +0.036 ns     +0.027 ns        +0.094 ns
power, at most 96.6 mW (goal)              93.90 mW      94.72 mW         85.08 mW
clk insertion, at most 2.55 ns             2.545 ns      2.622 ns         2.315 ns
clk skew, at most 0.45 ns                  0.387 ns      0.415 ns         0.272 ns
no failing layout item, no repair round    rounds        two rounds, ECO  none, no round
LEF equal to release 1.2's                 equal         equal            equal
slice sites as in release 1.2              as planned    as planned       as planned
reset root net load (slow)                 not measured  250.9 fF         19.2 fF
one naming form in the scan list           one           mixed            one
=========================================  ============  ===============  ===============

Setup is the least slack of the setup, output and recovery checks, hold the
least of the hold, output and removal checks (``scripts/slack_table.py``).
``clk`` insertion and skew are from ``make check-clock``. All times in ns.

======  ======  =========  =========  =========  =========  ====================
mode    corner  setup 1.3  hold 1.3   setup 1.2  hold 1.2   clk insertion / skew
======  ======  =========  =========  =========  =========  ====================
func    slow    +0.704     +0.373     +0.241     +0.163     2.315 / 0.272
func    typ     +2.615     +0.200     +2.008     +0.091     1.505 / 0.186
func    fast    +3.361     +0.094     +2.995     +0.027     1.051 / 0.154
shift   slow    +5.672     +0.373     +4.222     +0.163     2.315 / 0.272
shift   typ     +6.684     +0.200     +5.893     +0.091     1.505 / 0.186
shift   fast    +7.271     +0.094     +6.853     +0.027     1.051 / 0.154
======  ======  =========  =========  =========  =========  ====================

==============================  ==============================  ==============================
figure                          release 1.3 (run 42)            release 1.2 (run 29)
==============================  ==============================  ==============================
clk insertion / skew            2.315 / 0.272 slow,             2.622 / 0.415 slow,
                                1.505 / 0.186 typ,              1.749 / 0.286 typ,
                                1.051 / 0.154 ns fast           1.249 / 0.223 ns fast
ring_clk insertion / skew       1.071 / 0.148 slow,             1.108 / 0.152 slow,
                                0.685 / 0.095 typ,              0.706 / 0.097 typ,
                                0.460 / 0.068 ns fast           0.474 / 0.067 ns fast
clock pin slew                  0.077 ns                        0.091 ns
static IR drop                  VDD 0.25% (2.97 mV),            VDD 0.23% (2.75 mV),
                                VSS 0.17% (2.04 mV)             VSS 0.15% (1.76 mV)
workload power (typ)            85.08 mW, 29.37 mW of it in     94.72 mW
                                the clock tree
DRC                             0 (862 rules)                   0 (862 rules)
LVS                             0 opens, 0 shorts, 146,500      0 opens, 0 shorts, 145,995
                                instances, 49,809 nets          instances
antenna                         0 nets                          0 nets
routing (sign-off)              0 violations, 49,751 signal     0 violations, 48,989 signal
                                nets                            nets
electrical, worst at slow       slew ``A_DIN[58]`` of SRAM 2    no miss
                                0.441 of 0.595 ns; fanout 8
                                of 8
placed cells                    49,389                          49,326
standard-cell area              1.0126 mm2                      1.0270 mm2
wire length                     3.4421 m                        3.8996 m
synthesis                       37,318 cells, 29,050 logic      37,318 cells, 29,050 logic
                                                                (patched copy)
scan chains on clk              1,187 (chain 0), 1,188 (1 to    1,187 (chain 0), 1,188 (1 to
                                6); 178 on ring_clk             6); 178 on ring_clk
reset tree of clk (slow)        root 19.2 fF, largest net       root 250.9 fF
                                ``net21080`` 193.9 fF, 611
                                reset pins
==============================  ==============================  ==============================

What moved, and why
~~~~~~~~~~~~~~~~~~~

Each change is derived in the specification (``doc/plan.rst``, BIST inputs,
Clock tree, Estimates and margins, Setup and hold margins) and listed in
the design review (rows 21 to 27).

* Setup +0.241 to +0.704 ns: the BIST inputs are rebuilt after the tree
  with one buffer a channel and hold delay by pair, so no BIST input is
  among the worst paths, and setup is repaired to 0.6 ns. The worst path is
  now SRAM 6's read into ``capture[422]``.
* Clock insertion 2.622 to 2.315 ns at slow: trees under the clock gates,
  gates at their loads, a 0.20 ns balance window, and the kit's layer
  resistance in the flow.
* A clean flow layout: SRAM supply stacks of one row of cuts leave 78% of
  Metal5's tracks straight over the SRAMs, where 43% were; the router ended
  its first 64 iterations at 0 violations (run 36: 27). Slew is repaired on
  the final global routes to 40% inside its limit, hold to 0.13 ns with
  0.06 ns more at the registers in the macro strip.
* Power 94.72 to 85.08 mW, most of it in the clock tree (29.37 mW against
  38.78 mW in run 29).
* The reset tree's root net carries 19.2 fF, since the frame count's
  registers are in the RTL and their reset is buffered like any other.

Worst paths
-----------

The worst setup path in ``func`` at slow, +0.704 ns, is SRAM 6's read of
``A_DOUT[38]`` into ``capture[422]``: the SRAM's clock to output is
6.764 ns of the 6.765 ns data path, and the capture clock passes
``clock_balance_31`` and a clock gate in channel 1.

The worst hold path in ``func`` at fast, +0.094 ns, is the scan path from
``u_fit.numerator[9]`` to ``trace_step[0]/SCD`` in the south band. The
channels' worst hold paths of runs 36 and 40 are no longer among the worst.

Views
-----

``views/`` now holds release 1.3's views from this call. ``jsf.lef``
equals release 1.2's (SHA-256 51ad8465...). Every other view differs: the
models, SDCs, netlists, SPEFs and GDS are written from the new layout, and
``jsf_scan_chains.txt`` holds the chains as the flow stitched them on the
new placement, with the same lengths as release 1.2's and every bus bit
escaped. The insertion delays and port figures of the models are in the
integration notes (``doc/integration.rst``).

Failed on the way
-----------------

* Run 36 (commit f9ccfd9) left one Metal5 short, one antenna net, two slew
  misses at SRAM data pins and hold at fast -0.017 ns. Fixes: one-row SRAM
  stacks, the antenna nets routed again in the passes after the antenna
  rounds, slew margin 40% on the final routes, hold margin 0.13 ns
  (``runs/route-36.rst``).
* Run 38's first placement stopped in detailed placement: the placement's repair had turned
  the fixed slice register ``capture[502]`` into sg13g2_sdfrbpq_2, past its
  row (DPL-0033). Registers now keep their size from the placement's repair
  on.
* Run 40 (commit e22a0bb) signed off a clean layout but for the hold goal,
  +0.017 ns at fast, and six stale rows of ``signoff/pending``
  (``runs/route-40.rst``).
* Run 41 (commit 7cccfc4) repaired hold to 0.18 ns everywhere; its global
  routes read setup at +0.167 ns, and it was stopped in detailed routing
  (``runs/trials-1.3.rst``). Fix: 0.06 ns more hold margin at the
  registers in the macro strip only.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           0c80aed8151c7d6f8717b3012cf38291d17d1e1909d7e4a5d01d434c34713685
base/6_final.gds           0ff7f504c8cef759ee940f8f1759b2bc261202dfb56c16b4d611a6c66bdbb101
base/6_1_fill.odb          74683352698c1a9e830cf68ca57d4cfdc38dd14830e4db0eb4c493f3bbbfee74
views/jsf.gds              0ff7f504c8cef759ee940f8f1759b2bc261202dfb56c16b4d611a6c66bdbb101
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
views/jsf.v                359a4d0bcb085016b1d671792c30dd9c7cc8b1f32d9651e52a0a09e63e2f0c08
views/jsf_power.v          de15ba0227fc34fdb72bb1e8fbadb2e4cd7d7dc5ef40983fb70ed66594ed5f5d
views/jsf_scan_chains.txt  948abb0dd9526cde426c4b65714a2dbfc8a915c639a3385cc65bb8698320248f
views/jsf_func.sdc         fe997ecda777dcfa4815ece53c88da4d41af0875464b8ca58a8ff2dfbe23490d
views/jsf_shift.sdc        d5538a73e7281055e9e2a3cf87029080f2d5111ab4f8bbdaaa86e296f3358cf1
views/jsf_func_slow.lib    9485404eddec2fb2489473f9255f5310445e9bb822ca1ebc2ef47e7ce19eda76
views/jsf_func_typ.lib     cc2fa436ec8a554efe8471d5930dd4667b138f58e83e6438d52ed1fee73abab6
views/jsf_func_fast.lib    cead4a35308e5ef9f8b94c9c6f70519d4b4040bbe22e40514031c01361120564
views/jsf_shift_slow.lib   22ed1828c512b19b0ac8dc35b374b547298fc0e82e3b04056a9cd2ace3783e72
views/jsf_shift_typ.lib    0981d2718a2484e363230230ccbc4c7723a7b48ffeba6c638cb047f1b6785c18
views/jsf_shift_fast.lib   79c0a1a950c56375cbaa828a7c4b2c867f48e269d21052c0f5435e8824a716e4
views/jsf_slow.spef        8ce62e4dd4f599aff53928626e3fa0118b3b7182854c32cabc1a5e9bc80a5435
views/jsf_typ.spef         20d751ca53b307dd4fef6febc95f7ea977e7c91729af2c618ffe5a78b9200ecf
views/jsf_fast.spef        a366517c95599e92a529b27ca66228c9da90cd8280b5bf97c58b0f2e82ff6a0f
=========================  ================================================================
