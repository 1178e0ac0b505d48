Release 1.4: commit b471696, run 44
===================================

Release 1.4 is commit b471696. It mends two faults of release 1.3 at the
ports and two in the project's own checks, and signs off the flow's own
routed layout with no repair round:

* BIST entry left the beats of the input buffer in place, so an sof taken
  before the cut (held through an early end's drain, or accepted at edge
  ``k + 1``) opened a frame after BIST. ``jsf_in`` now clears its entry
  count while the memory test blocks video.
* An sof at the next row start ended the frame one cycle late: the early
  decision moved no slot, so the first virtual line started when the line
  clock read ``P``, where a row start moves at ``P - 1``. Rows left 31
  cycles after their input at a reach of 24 (25 at 12). The decision now
  moves the first virtual line in that slot when it is due.
* The equivalence waiver named all 104 line-offset bits of the code
  schedule, while synthesis drops 6. The offsets of lines 2 and 3 are now
  registered at 11 and 12 bits and sign-extended after the register, and
  the waiver is gone. The ``rtl`` check proves every register.
* The routing stage's key now holds ``flow/eco_unroute.tcl``, which
  detailed routing sources, and ``make keys`` checks every stage's key
  against the files its hooks read.

Outline, pins, macro sites and slice sites are those of release 1.3, and
``jsf.lef`` equals release 1.3's.

The runs
--------

Run 43 is ``make signoff`` on a fresh clone of commit 13408c9, which holds
all four mends, with an empty build folder, an empty home and an
environment of ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` only, at the Makefile's 8 threads. It started at 01:55:25
UTC and built the flow to the GDS by 02:49:41. Its sign-off was stopped two
minutes in, since the commits after 13408c9 change no input of the flow
(tests, documents, comments and the faults of ``signoff/jsf.toml``).

Run 44 is the release: one ``make signoff`` call on a fresh clone of
commit b471696 with the same environment and threads. Its ``build`` folder
was a link to a new folder that held a copy of run 43's ``build/flow``. All
six content keys were equal in the clone, so the call ran no flow stage.
Nothing in the clone was changed until the call ended. It started at
02:51:42 UTC and ended at 03:47:03 UTC (55 min) with exit status 0. After
it, in the same clone and environment, ``signoff run signoff/jsf.toml
--release --out build/signoff-release-jsf -j 7`` ran from 03:47:03 to
04:06:38 UTC.

Release 1.4's layout is thus built from an empty folder by committed
files: run 43's flow inputs at 13408c9 equal b471696's, and the call's
``6_final.odb``, ``6_1_fill.odb`` and ``6_final.gds`` are run 43's.

Stages
------

``python3 scripts/release_figures.py`` on the call's build folder, with run
43's start. The stages up to the GDS ran in run 43, the rest in the call.

===================================  ===========  ==========
stage                                ended (UTC)  time
===================================  ===========  ==========
synthesis                            01:56:17     1 min
floorplan, macros, grid, slices      01:56:50     1 min
global placement, scan stitching     02:01:27     5 min
repair and detailed placement        02:04:31     3 min
clock tree and repair                02:08:21     4 min
global routing and repair            02:16:41     8 min
detailed routing and antenna rounds  02:46:45     30 min
fill, final report, GDS              02:49:41     3 min
LEF of the views                     02:51:48     0 min in the call
signoff run --record                 03:37:16     45 min
make check-clock                     03:38:06     1 min
make check-slices, make scan-flush   03:40:52     3 min
make xcheck                          03:40:55     0 min
make check-floorplan                 03:41:08     0 min
make views                           03:47:03     6 min
===================================  ===========  ==========

Detailed routing reached 0 violations in its seventh iteration (11,817
after the first). Four antenna rounds followed, on 219, 13, 2 and 2 nets
that the global router's check found, and each routing after them ended at
0 violations. The last check found 0 violations, 0 nets without wires and
0 nets over the antenna rules (``FLW-0963``). The DRC of ``--record`` took
43 minutes of the sign-off run.

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 321 s
   PASS  routing      6 of 6 items passed, 632 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  lvs          10 of 10 items passed, 764 s
   PASS  rtl          6 of 6 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 138 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37385 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0095e+06 wire_length_um=3.4352e+06 power_mw=84.586 period_ns=8.333 setup_slack_ns=0.68332 hold_slack_ns=0.067063 timed_endpoints=39331 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf: 31 passed; not applicable: frozen, levels, record

``signoff run signoff/jsf.toml --release --out build/signoff-release-jsf -j
7`` after the call:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 434 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  lvs          10 of 10 items passed, 949 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1028 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          6 of 6 items passed, 1029 s
   PASS  mutants      2 of 2 items passed, 1055 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 115 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37385 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0095e+06 wire_length_um=3.4352e+06 power_mw=84.586 period_ns=8.333 setup_slack_ns=0.68332 hold_slack_ns=0.067063 timed_endpoints=39331 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf: 32 passed; not applicable: frozen, levels

The ``--release`` run's DRC left out the kit's extra rules, as its note
says; the ``--record`` run inside the call ran all 862 rules.

Every check of both runs passed. ``rebuilt`` passed: the LEF just built
equals ``views/jsf.lef``, release 1.3's. ``faults`` passed: the bench
rejects release 1.1's RTL and release 1.3's input buffer and frame control
(``tests/faults/release-1.3-rtl.patch``, caught by ``test=framing,seed=5``).
``rtl`` proved 8,548 registers' next states, with no register waived.
``mutants`` caught 28 of 30 mutants and 20 of 20 control mutants. Its
survivors 23 (``jsf_pixsched``) and 28 (``jsf_ctrl``, ``line_bottom_next``
stuck at 0) are equivalent by ``make proof``, the second in part by
reading the RTL (``doc/integration.rst``, Known limitations).
``tb/pending`` does not exist at this commit, so no item is open.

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
* ``make views``: VIEWS PASS, the models within 0.0025 ns of the block on
  152 to 160 sampled arcs of each mode and corner.

No repair round ran: ``make signoff`` runs none, and ``make eco`` was not
run on this layout.

The two faults at the ports
---------------------------

The locked bench's ``test=bist,seed=7`` and ``test=framing,seed=5`` on
release 1.3's RTL (commit 478b9d4, ``signoff run --only bench``) and on
release 1.4's:

==========================  ====================================  ==========
run                         release 1.3's RTL                     release 1.4
==========================  ====================================  ==========
``test=bist,seed=7``        output beat with sof 1 and no frame   PASS
                            in flight (111,446.4 ns)
``test=framing,seed=5``     frame 27, early end at the next row   PASS
                            start: latency 31 cycles over 30
``make reach``, reach 12    framing: latency 25 cycles over 24    PASS
``make reach``, reach 24    PASS (workload 30 cycles)             PASS
==========================  ====================================  ==========

``make reach`` runs the framing test at reaches 12 and 24 with the bench's
latency limit set to ``ceil((R + 2) / 2) + 17`` cycles (24 and 30), and
the workload at both. On release 1.4 the workload's latency is 24 cycles at
reach 12 and 30 at reach 24.

Targets
-------

Figures at slow unless named. Setup is the least slack of the setup,
output and recovery checks, hold the least of the hold, output and removal
checks (``scripts/slack_table.py``). ``clk`` insertion and skew are from
``make check-clock``. All times in ns.

=========================================  ===============  ===============
target                                     release 1.3      release 1.4
=========================================  ===============  ===============
setup WNS, at least +0.50 ns (goal)        +0.704 ns        +0.683 ns
hold WNS, at least +0.020 ns (goal)        +0.094 ns        +0.067 ns
power, at most 96.6 mW (goal)              85.08 mW         84.59 mW
clk insertion, at most 2.55 ns             2.315 ns         2.267 ns
clk skew, at most 0.45 ns                  0.272 ns         0.221 ns
no failing layout item, no repair round    none, no round   none, no round
LEF equal to the committed one             equal            equal
slice sites as planned                     as planned       as planned
=========================================  ===============  ===============

======  ======  =========  =========  =========  =========  ====================
mode    corner  setup 1.4  hold 1.4   setup 1.3  hold 1.3   clk insertion / skew
======  ======  =========  =========  =========  =========  ====================
func    slow    +0.683     +0.336     +0.704     +0.373     2.267 / 0.221
func    typ     +2.452     +0.163     +2.615     +0.200     1.477 / 0.167
func    fast    +3.000     +0.067     +3.361     +0.094     1.020 / 0.134
shift   slow    +5.862     +0.336     +5.672     +0.373     2.267 / 0.221
shift   typ     +6.835     +0.163     +6.684     +0.200     1.477 / 0.167
shift   fast    +7.390     +0.067     +7.271     +0.094     1.020 / 0.134
======  ======  =========  =========  =========  =========  ====================

==============================  ==============================  ==============================
figure                          release 1.4 (run 44)            release 1.3 (run 42)
==============================  ==============================  ==============================
ring_clk insertion / skew       1.117 / 0.163 slow,             1.071 / 0.148 slow,
                                0.712 / 0.104 typ,              0.685 / 0.095 typ,
                                0.477 / 0.072 ns fast           0.460 / 0.068 ns fast
clock pin slew                  0.097 ns                        0.077 ns
static IR drop                  VDD 0.27% (3.2 mV),             VDD 0.25% (2.97 mV),
                                VSS 0.16% (1.89 mV)             VSS 0.17% (2.04 mV)
workload power (typ)            84.59 mW, 28.89 mW of it in     85.08 mW, 29.37 mW of it in
                                the clock tree                  the clock tree
DRC                             0 (862 rules)                   0 (862 rules)
LVS                             0 opens, 0 shorts, 147,702      0 opens, 0 shorts, 146,500
                                instances, 49,731 nets          instances, 49,809 nets
antenna                         0 nets                          0 nets
routing (sign-off)              0 violations, 49,658 signal     0 violations, 49,751 signal
                                nets                            nets
electrical, worst at slow       slew ``A_ADDR[6]`` of SRAM 1    slew ``A_DIN[58]`` of SRAM 2
                                0.402 of 0.595 ns; fanout 8     0.441 of 0.595 ns; fanout 8
                                of 8                            of 8
placed cells                    49,402                          49,389
standard-cell area              1.0095 mm2                      1.0126 mm2
wire length                     3.4352 m                        3.4421 m
synthesis                       37,385 cells, 29,131 logic      37,318 cells, 29,050 logic
scan chains on clk              1,187 (chain 0), 1,188 (1 to    1,187 (chain 0), 1,188 (1 to
                                6); 178 on ring_clk             6); 178 on ring_clk
reset tree of clk (slow)        root 7.7 fF, largest net        root 19.2 fF, largest net
                                161.6 fF, 611 reset pins        193.9 fF, 611 reset pins
==============================  ==============================  ==============================

Synthesis gives 29,131 logic cells, 81 more than release 1.3's 29,050; we
did not break the difference down. Setup at slow is 0.021 ns lower and hold
at fast 0.027 ns lower, both inside their goals. The flow settings are
release 1.3's, and the new netlist was placed, clocked and routed afresh.

Worst paths
-----------

The worst setup path in ``func`` at slow, +0.683 ns, is SRAM 7's read of
``A_DOUT[39]`` into ``capture[487]``: the SRAM's clock to output is
6.772 ns, and the SRAM's clock passes the balance delay cell
``clock_balance_14`` after tap ``clock_tap_1_channel``.

The worst hold path in ``func`` at fast, +0.067 ns, is the scan path from
``scan_in[3]`` to ``row_codes[406]/SCD``, whose capture clock passes a
clock gate of the code window.

Views
-----

``views/`` now holds release 1.4's views from this call. ``jsf.lef``
equals release 1.3's (SHA-256 51ad8465...). The models, SDCs, netlists,
SPEFs and GDS are written from the new layout, and ``jsf_scan_chains.txt``
holds the chains as the flow stitched them on the new placement, with the
same lengths and every bus bit escaped. The models' insertion delays and
port figures are in the integration notes (``doc/integration.rst``).
``pix_in_ready``'s clock to output at slow is 3.214 to 3.321 ns (release
1.3: 2.472 to 2.477 ns), inside the port budget.

Not run
-------

* Sign-off of run 43 was stopped; run 44 judges the same layout.
* No other Liberty revision was run on this layout (``make
  other-revision``, ``make views-revision``).
* No top level was built with the views.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           a4a55ec204d45a58a012c61aa4f31b067c59a72b8a8713aec3326b188778197b
base/6_final.gds           b17f1886e8ff63b94314aaf2d39bdb03282f35d38b38c81f8e523e7622017ed1
base/6_1_fill.odb          e69076777caede0fbff1bb509f9cd5bb8cffd90db2ee5efcccceed7910b2c2fb
views/jsf.gds              b17f1886e8ff63b94314aaf2d39bdb03282f35d38b38c81f8e523e7622017ed1
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
views/jsf.v                3c3e7fa76ecd225ee1d540584b37ad41c6a6059031a98eaa9dd6de05939fc300
views/jsf_power.v          921bea16b3fc65e668148685d322f17c55f952107d5844ee864b7256d54748e8
views/jsf_scan_chains.txt  a4edb5c3759f931f4b87aff14a427256f950ec11bc758575254f494ef63b6a56
views/jsf_func.sdc         54ae79438308f64e915c1dba1cb75f42095e667ec677a06da0f3725af1a4f073
views/jsf_shift.sdc        c545f527267134237fc427a1b78b0909d48b46d6151ef9674d688ffa683198e6
views/jsf_func_slow.lib    e7e2d77cdd7fbae9d31e25138f4c43315f32fd21b97d37f9bbeab16a24f760b2
views/jsf_func_typ.lib     74bc8cccf924697c40f4ca51f9111838d1716591a09bf3dd58a0904ac986052f
views/jsf_func_fast.lib    44ed892450d4409a0ed5a40276c6b9d6cfa63268d0ef37207ca909e21148f4b2
views/jsf_shift_slow.lib   405d681e16a9d4754e576436dafba6cae25c356605d5f4f9e17411076d24ce4a
views/jsf_shift_typ.lib    0e0cab9121c76da407e82050c0e502b4b94cb4ea6cfacab58e3177155a4d2128
views/jsf_shift_fast.lib   c8009f0a1c2ee28cd239b5668c295299e3b9ccba9a0448681adb6707b1958be9
views/jsf_slow.spef        c95d42061bab006333912f1ce1b11ae85ed9c5370de90a0c7fa22d31fd158055
views/jsf_typ.spef         21555e692cb655d2863fdce3e7721583c707048edd0defb2a2e0a3657b7e228c
views/jsf_fast.spef        663ec5ce4d93fae3accedfd10f84425d3718918e417db1bc043d02554650dbdc
=========================  ================================================================
