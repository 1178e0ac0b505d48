Release 1.4: commit 72c80e3, run 46
===================================

Release 1.4 is commit 72c80e3. It mends two faults of release 1.3 at the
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
  schedule, while synthesis dropped 6. Each line-offset bit is now
  registered once, at the width its value needs: the offsets of lines 0 to
  3 at 12, 11, 11 and 12 bits, with the low bit of lines 2 and 3 taken from
  lines 0 and 1, since they differ by twice the width. Synthesis keeps all
  88 of these registers, the waiver is gone, and the ``rtl`` check proves
  every register.
* The routing stage's key now holds ``flow/eco_unroute.tcl``, which
  detailed routing sources, and ``make keys`` checks every stage's key
  against the files its hooks read.

Outline, pins, macro sites and slice sites are those of release 1.3, and
``jsf.lef`` equals release 1.3's.

The runs
--------

Run 45 is ``make signoff`` on a fresh clone of commit 7bbb382, which holds
all four mends, with an empty build folder, an empty home and an
environment of ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` only, at the Makefile's 8 threads, from 04:26:20 to 06:14:06
UTC. It built the flow from synthesis to the GDS, and its sign-off gave
SIGNOFF PASS with ``--record``. The call ended with status 2, since our
scan flush self-test wrote a bus bit of the break as a bit select where the
netlist has an escaped scalar net, and Icarus stopped. Commit 6c3f964 mends
the self-test, and commit 72c80e3 adds run 45's ``runs/signoff.csv``.
Neither changes an input of the flow.

Run 46 is the release: one ``make signoff`` call on a fresh clone of
commit 72c80e3 with the same environment and threads. Its ``build`` folder
was a link to a new folder that held a copy of run 45's ``build/flow``. All
six content keys were equal in the clone, so the call ran no flow stage.
Nothing in the clone was changed until the call ended. It started at
06:18:41 UTC and ended at 07:08:18 UTC with exit status 0. Beside it, in the
same clone and environment, ``signoff run signoff/jsf.toml --release --out
build/signoff-release-jsf -j 7`` ran from 06:18:51 (once the call had
written the LEF) to 06:35:58 UTC.

Release 1.4's layout is thus built from an empty folder by committed
files: run 45's flow inputs at 7bbb382 equal 72c80e3's.

Runs 43 and 44 signed off commit b471696 first (SIGNOFF PASS with
``--record`` and ``--release``, setup +0.683 ns, hold +0.067 ns, every
script of ours passing). There only the offsets of lines 2 and 3 were
sized, and synthesis still dropped the top bit of line 0's offset and the
top two of line 1's in each feed and merged the equal low bits (88
registers for 98 RTL bits). Commit 7bbb382 sizes every offset.

Stages
------

``python3 scripts/release_figures.py`` on the call's build folder, with run
45's start. The stages up to the GDS ran in run 45, the rest in the call.

===================================  ===========  ==========
stage                                ended (UTC)  time
===================================  ===========  ==========
synthesis                            04:27:26     1 min
floorplan, macros, grid, slices      04:27:57     1 min
global placement, scan stitching     04:31:18     3 min
repair and detailed placement        04:33:45     2 min
clock tree and repair                04:36:29     3 min
global routing and repair            04:45:08     9 min
detailed routing and antenna rounds  05:12:00     27 min
fill, final report, GDS              05:16:01     4 min
LEF of the views                     06:18:46     0 min in the call
signoff run --record                 07:00:00     41 min
make check-clock                     07:00:40     1 min
make check-slices, make scan-flush   07:02:59     2 min
make xcheck                          07:03:01     0 min
make check-floorplan                 07:03:16     0 min
make views                           07:08:18     5 min
===================================  ===========  ==========

Run 45's flow took 50 minutes from its start to the GDS, and the call 50
minutes. Every database and view of the call equals run 45's bit for bit.

Detailed routing reached 0 violations in its fifth iteration (11,797 after
the first). Three antenna rounds followed, on 239, 11 and 1 nets that the
global router's check found, and each routing after them ended at 0
violations. The last check found 0 violations, 0 nets without wires and 0
nets over the antenna rules (``FLW-0963``).

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 512 s
   PASS  slack        39 of 39 items passed, 661 s
   PASS  lvs          10 of 10 items passed, 839 s
   PASS  rtl          6 of 6 items passed, 846 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 961 s
   PASS  drc          3 of 3 items passed, 2341 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 132 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37056 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0081e+06 wire_length_um=3.4283e+06 power_mw=85.07 period_ns=8.333 setup_slack_ns=0.81278 hold_slack_ns=0.087696 timed_endpoints=39333 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf: 31 passed; not applicable: frozen, levels, record

``signoff run signoff/jsf.toml --release --out build/signoff-release-jsf -j
7`` beside the call:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 723 s
   PASS  routing      6 of 6 items passed, 584 s
   PASS  lvs          10 of 10 items passed, 739 s
   PASS  drc          3 of 3 items passed, 795 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 855 s
   PASS  rtl          6 of 6 items passed, 644 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 132 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37056 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0081e+06 wire_length_um=3.4283e+06 power_mw=85.07 period_ns=8.333 setup_slack_ns=0.81278 hold_slack_ns=0.087696 timed_endpoints=39333 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf: 32 passed; not applicable: frozen, levels

The ``--release`` run's DRC left out the kit's extra rules, as its note
says; the ``--record`` run inside the call ran all 862 rules.

Every check of both runs passed. ``rebuilt`` passed: the LEF just built
equals ``views/jsf.lef``, release 1.3's. ``faults`` passed: the bench
rejects release 1.1's RTL and release 1.3's input buffer and frame control
(``tests/faults/release-1.3-rtl.patch``, caught by ``test=framing,seed=5``).
``rtl`` proved 8,570 registers' next states, with no register waived.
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
* ``make views``: VIEWS PASS, the models within 0.0026 ns of the block on
  162 to 166 sampled arcs of each mode and corner.

No repair round ran: ``make signoff`` runs none, and ``make eco`` was not
run on this layout.

The two faults at the ports
---------------------------

The locked bench's ``test=bist,seed=7`` and ``test=framing,seed=5`` on
release 1.3's RTL (commit 478b9d4, ``signoff run --only bench``) and on
release 1.4's (run 46, and ``make reach`` at 98f451d, whose RTL differs
from 72c80e3 only in the line offsets):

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
setup WNS, at least +0.50 ns (goal)        +0.704 ns        +0.813 ns
hold WNS, at least +0.020 ns (goal)        +0.094 ns        +0.088 ns
power, at most 96.6 mW (goal)              85.08 mW         85.07 mW
clk insertion, at most 2.55 ns             2.315 ns         2.294 ns
clk skew, at most 0.45 ns                  0.272 ns         0.273 ns
no failing layout item, no repair round    none, no round   none, no round
LEF equal to the committed one             equal            equal
slice sites as planned                     as planned       as planned
=========================================  ===============  ===============

======  ======  =========  =========  =========  =========  ====================
mode    corner  setup 1.4  hold 1.4   setup 1.3  hold 1.3   clk insertion / skew
======  ======  =========  =========  =========  =========  ====================
func    slow    +0.813     +0.358     +0.704     +0.373     2.294 / 0.273
func    typ     +2.654     +0.189     +2.615     +0.200     1.511 / 0.210
func    fast    +3.349     +0.088     +3.361     +0.094     1.058 / 0.173
shift   slow    +5.673     +0.358     +5.672     +0.373     2.294 / 0.273
shift   typ     +6.677     +0.189     +6.684     +0.200     1.511 / 0.210
shift   fast    +7.259     +0.088     +7.271     +0.094     1.058 / 0.173
======  ======  =========  =========  =========  =========  ====================

==============================  ==============================  ==============================
figure                          release 1.4 (run 46)            release 1.3 (run 42)
==============================  ==============================  ==============================
ring_clk insertion / skew       1.099 / 0.162 slow,             1.071 / 0.148 slow,
                                0.703 / 0.103 typ,              0.685 / 0.095 typ,
                                0.471 / 0.071 ns fast           0.460 / 0.068 ns fast
clock pin slew                  0.103 ns                        0.077 ns
static IR drop                  VDD 0.24% (2.93 mV),            VDD 0.25% (2.97 mV),
                                VSS 0.24% (2.89 mV)             VSS 0.17% (2.04 mV)
workload power (typ)            85.07 mW, 29.39 mW of it in     85.08 mW, 29.37 mW of it in
                                the clock tree                  the clock tree
DRC                             0 (862 rules)                   0 (862 rules)
LVS                             0 opens, 0 shorts, 147,262      0 opens, 0 shorts, 146,500
                                instances, 49,530 nets          instances, 49,809 nets
antenna                         0 nets                          0 nets
routing (sign-off)              0 violations, 49,445 signal     0 violations, 49,751 signal
                                nets                            nets
electrical, worst at slow       slew ``A_DIN[56]`` of SRAM 2    slew ``A_DIN[58]`` of SRAM 2
                                0.442 of 0.595 ns; fanout 7     0.441 of 0.595 ns; fanout 8
                                of 8                            of 8
placed cells                    49,182                          49,389
standard-cell area              1.0081 mm2                      1.0126 mm2
wire length                     3.4283 m                        3.4421 m
synthesis                       37,056 cells, 28,895 logic      37,318 cells, 29,050 logic
scan chains on clk              1,187 (chain 0), 1,188 (1 to    1,187 (chain 0), 1,188 (1 to
                                6); 178 on ring_clk             6); 178 on ring_clk
reset tree of clk (slow)        root 18.3 fF, largest net       root 19.2 fF, largest net
                                287.0 fF, 611 reset pins        193.9 fF, 611 reset pins
==============================  ==============================  ==============================

Synthesis gives 28,895 logic cells, 155 fewer than release 1.3's 29,050;
we did not break the difference down. Setup at slow is 0.109 ns higher and
hold at fast 0.006 ns lower than release 1.3's, both inside their goals.
The flow settings are release 1.3's, and the new netlist was placed,
clocked and routed afresh. The largest net of the ``clk`` reset tree
carries 287.0 fF at slow, inside its driver's limit (``electrical``), where
release 1.3's largest carried 193.9 fF.

Worst paths
-----------

The worst setup path in ``func`` at slow, +0.813 ns, is SRAM 7's read of
``A_DOUT[39]`` into ``capture[487]``, as in run 44.

The worst hold path in ``func`` at fast, +0.088 ns, is the scan path from
``scan_in[6]`` to ``u_fit.run_direction[5]/SCD``.

Views
-----

``views/`` now holds release 1.4's views from this call. ``jsf.lef``
equals release 1.3's (SHA-256 51ad8465...). The models, SDCs, netlists,
SPEFs and GDS are written from the new layout, and ``jsf_scan_chains.txt``
holds the chains as the flow stitched them on the new placement, with the
same lengths and every bus bit escaped. The models' insertion delays and
port figures are in the integration notes (``doc/integration.rst``).

Not run
-------

* Sign-off of run 43 was stopped after two minutes, since run 44 judged
  its layout.
* No other Liberty revision was run on this layout (``make
  other-revision``, ``make views-revision``).
* No top level was built with the views.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           ed915899b69588d57b007db73b6cfd6805b2a88c71c9edaf238e864fa6f8fc55
base/6_final.gds           986419b1f3c451e6494cc4a05a868a456965336fca3e676381febdb91aa65a25
base/6_1_fill.odb          378d8a5f33b6a8193c7c9e2d8c73feba5db7d56c6eab983ddb3fc57477421521
views/jsf.gds              986419b1f3c451e6494cc4a05a868a456965336fca3e676381febdb91aa65a25
views/jsf.lef              51ad8465e21ce3fb24ecf7e44f5f2f9bc4a7152990316ef91519359df022d2dc
views/jsf.v                3093300e2da4049b74da420699c80cbc6c9a3c0675e82b794ca3b4745eefc5e7
views/jsf_power.v          5a605d475cd7a4abfcebc0d28578b528717489e580a03d0999197de201da1049
views/jsf_scan_chains.txt  6b8708f77f172b09a522dfe67fd75b6ad26338cff7b316da83e3c9fcf247e9db
views/jsf_func.sdc         1014d9824fd013f8b2dd996b9d050c0ca074744cb1a30237f15d8d58608633ae
views/jsf_shift.sdc        06cc73e4169c3ad7b32d5989db6ab62323f7aedc0e95a2a2d0ec0d3028cdd820
views/jsf_func_slow.lib    fa2256200a91d5c4aa707f6a6d9baaf18d6a7f8005e25794489a386d914c9894
views/jsf_func_typ.lib     9d7e29aa9a855779277378f0d768a9bf915c9d6a13d69007cfb4222fb4bf40c6
views/jsf_func_fast.lib    6f8713ab1280d2f16d382a8cc8cab0a784584d196a07b044dd333f4202ca71af
views/jsf_shift_slow.lib   328e0cbfeb0ca7339114f07e42da2afb4fcddaf94b2d21b6e73e311cac19f173
views/jsf_shift_typ.lib    5da9bd56be99116632f73218a903fa199b7ac4c606cb9099ca7391a7cf3e5020
views/jsf_shift_fast.lib   5bbbc7ac3ae7e5e93b2f3948d2c33a03d9972688013eb12fac1934ce5ca14f18
views/jsf_slow.spef        9bd91511d35f156de82014bd38bb5e2e4e6e57ca99d06d6d2631bf0b06fbe883
views/jsf_typ.spef         8700785ed6f8de9bf0183d6569c0de719995affd8035322c61fc5db37e77e62f
views/jsf_fast.spef        627c5cce77998808fbab4b7c96f2508265543da79f77f874ff7930e7e714560f
=========================  ================================================================
