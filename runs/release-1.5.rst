Release 1.5: commit 4395471, run 53
===================================

Release 1.5 is commit 4395471. It mends antenna faults of release 1.4
that sign-off does not see, and signs off the flow's own routed layout with
no repair round. The RTL, the constraints, the floorplan and the pins are
release 1.4's, and ``jsf.lef`` equals release 1.4's.

* Sign-off's ``antenna`` check runs the flow's checker, which reads an SRAM
  input as the gate area at its pin and none of the SRAM's own wires, and
  the kit's antenna deck counts a driver that only a higher metal joins as
  protection for the wires below it. ``make antenna-strict`` runs a copy of
  the kit's deck in which a diode or driver counts only from the metal that
  joins it, on the final GDS with the SRAMs' own wires and gates, and fails
  on any gate over the limit (``doc/plan.rst``, Antennas at the SRAMs). Its
  self-test is in ``make ci``, and ``make signoff`` runs it beside
  sign-off.
* The flow puts an antenna diode beside each of the 2,272 SRAM input pins
  and beside each of the 512 capture registers that the SRAM outputs drive,
  before global routing (``flow/macro_diodes.tcl``).
* The passes after detailed routing check and repair antennas against
  cumulative limits 10% under the technology's and put the technology's
  limits back after the last pass (``flow/drt_post.tcl``).

The runs
--------

Run 47 rebuilt release 1.4's layout at ef86d14 (release 1.4's flow inputs)
from run 48's stages up to the clock tree, whose keys were equal. Its
``6_final.odb`` equals release 1.4's bit for bit (SHA-256 ed915899...).
``scripts/antenna_strict.sh`` on its GDS, 481 s on 4 threads:

.. code-block:: text

   cell  gate box (um)                    first over     ratio  largest  instance
   jsf   232.43 898.65 233.41 898.78      Ant.b_Metal4   207.1    207.1  RM_IHPSG13_1P_512x64_c2_bm_bist
   jsf   232.43 1328.69 233.41 1328.83    Ant.b_Metal4   203.8    203.8  RM_IHPSG13_1P_512x64_c2_bm_bist
   jsf   234.45 898.65 235.01 898.78      Ant.b_Metal4   207.1    207.1  RM_IHPSG13_1P_512x64_c2_bm_bist
   jsf   234.45 1328.69 235.01 1328.83    Ant.b_Metal4   203.8    203.8  RM_IHPSG13_1P_512x64_c2_bm_bist
   jsf   959.18 1293.57 959.31 1293.98    Ant.b_Metal2   202.5    202.5  sg13g2_dlygate4sd3_1
   jsf   959.18 1295.53 959.31 1295.95    Ant.b_Metal2   202.5    202.5  sg13g2_dlygate4sd3_1
   jsf   1329.95 1079.43 1330.51 1079.57  Ant.b_Metal2   234.6    234.6  RM_IHPSG13_1P_512x64_c2_bm_bist
   jsf   1331.55 1079.43 1332.54 1079.57  Ant.b_Metal2   234.6    234.6  RM_IHPSG13_1P_512x64_c2_bm_bist
   FAIL  strict antenna: 8 gates over the limit (40 markers)

The gates at x = 1,330 um lie inside SRAM 2 behind ``A_ADDR[5]``, those at
x = 233 to 235 um inside SRAM 0 behind ``A_DIN[19]`` and ``A_DIN[51]``,
going by the pins' positions in the SRAM's LEF (``A_BIST_DIN[19]`` and
``A_BIST_DIN[51]`` lie within 0.9 um of them), and the last pair is a hold
delay cell in the channel between SRAMs 6 and 7. The flow's checker passed
this layout.

Run 48 is ``make final`` at 1ed6a5c (the SRAM diodes) from an empty
folder, 14:53 to 15:38 UTC. A first call built the stages up to the clock
tree, which no diode file enters, and we stopped it as global routing
began, so that the second call's global routing read the diode script. Legalisation moved the diodes 5.6 um on
average and 25.4 um at most, global routing ended with no overflow and
detailed routing with no violation and no net over the checker's limits.
The strict deck, 499 s on 8 threads:

.. code-block:: text

   jsf   253.53 443.04 253.66 443.59      Ant.b_Metal4   200.3    200.3  sg13g2_nor2b_1
   jsf   253.53 444.32 253.66 445.16      Ant.b_Metal4   200.3    200.3  sg13g2_nor2b_1
   jsf   290.06 858.65 290.19 859.07      Ant.b_Metal4   201.7    201.7  sg13g2_dlygate4sd3_1
   jsf   290.06 860.62 290.19 861.03      Ant.b_Metal4   201.7    201.7  sg13g2_dlygate4sd3_1
   FAIL  strict antenna: 4 gates over the limit (16 markers)

No SRAM gate is left. The two cells are ``_39735_`` (input ``B_N``, net
``net24503``) and ``hold25106`` (input ``A``, net ``net24873``), which the
checker read at 199.54 and 197.85 on Metal4. Run 50 routed again from run
48's global routes with ``repair_antennas -ratio_margin 10`` in the passes
(not committed): it put diodes on no net. On run 48's layout the checker
names 31 nets when the cumulative limits are set to 90%, both of these
among them, so commit 98000be repairs against those limits. Run 51 routed
again from run 48's global routes with it: the checker found 31 nets over
90% of the limits after the first routing, 4 after the first repair and
none after the second, and none over the technology's limits.

Runs 49 and 52 were ``make signoff`` calls that we stopped: in run 49 the
strict deck ran as a second make, which wrote the stage keys beside the
first and stopped (commit 97a1671 runs it as a plain command), and in run
52 KLayout wrote the deck's report under the GDS's folder from a relative
path, ended with status 0, and the check failed for want of a report
(commit 4395471 passes absolute paths and fails on any error line in
KLayout's log; the self-test passes relative paths from another folder and
fails with the earlier script).

Run 53 is the release: one ``make signoff`` call on a fresh clone of
commit 4395471 with an empty home and an environment of ``PATH``,
``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only, at the
Makefile's 8 threads. Its ``build`` folder was a link to a new folder that
held a copy of run 51's ``build/flow``. All six content keys were equal in
the clone, so the call ran no flow stage. It started at 18:29:39 UTC and
ended at 19:08:16 UTC with exit status 0. Beside it, in the same clone
and environment, ``signoff run signoff/jsf.toml --release --out
build/signoff-release-jsf -j 6`` ran from 18:30:24 (once the call had
written the LEF) to 18:43:53 UTC.

Release 1.5's layout is built by committed files: runs 48 and 51 ran the
flow inputs of 98000be, which equal 4395471's, from synthesis (run 48, up
to global routing) and from detailed routing (run 51). No run built it
from an empty folder in one call.

Verdicts
--------

``signoff run signoff/jsf.toml --record`` inside the call (DRC 1,912 s,
862 rules):

.. code-block:: text

   figures: bench_cycles_per_line=960 bench_latency_cycles=30 synth_cells=37056 die_area_um2=3.4712e+06 core_area_um2=3.3886e+06 cell_area_um2=1.0254e+06 wire_length_um=3.4447e+06 power_mw=85.12 period_ns=8.333 setup_slack_ns=0.80357 hold_slack_ns=0.080231 timed_endpoints=39333 exceptions=16 excepted_endpoints=1756 max_delays_ns=8.333
   SIGNOFF PASS jsf: 31 passed; not applicable: frozen, levels, record

``--release`` beside the call, with the same figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 696 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jsf: 32 passed; not applicable: frozen, levels

Every check of both runs passed, ``antenna`` with 0 nets and ``rebuilt``
with the LEF equal to ``views/jsf.lef``. ``mutants`` left survivors 23 and
28 as in release 1.4. The scripts of our own that the call ran, on the
flow's layout:

* ``make antenna-strict``: PASS, no marker in 31 rules (504 s on 4
  threads).
* ``make check-clock``: CLOCK PASS, with the release target of 2.55 ns
  insertion and 0.45 ns skew at slow met.
* ``make reset-tree``: RESET TREE DONE, the ``clk`` tree's root net 18.4 fF
  and its largest net 288.9 fF at slow.
* ``make check-slices``: PASS slices, all 3,616 slice registers on their
  sites.
* ``make scan-flush``: SCAN PASS on all eight chains, and its self-test
  failed on chain 3 alone as it must; names: all 8,428 bus bits escaped.
* ``make xcheck``: XCHECK PASS.
* ``make check-floorplan`` on the routed layout: CHECK FLOORPLAN PASS.
* ``make views``: VIEWS PASS, the models within 0.0023 ns of the block on
  158 to 166 sampled arcs of each mode and corner.

Targets
-------

Figures at slow unless named, in ns (``scripts/slack_table.py``,
``make check-clock``).

======  ======  =========  =========  =========  =========  ====================
mode    corner  setup 1.5  hold 1.5   setup 1.4  hold 1.4   clk insertion / skew
======  ======  =========  =========  =========  =========  ====================
func    slow    +0.804     +0.362     +0.813     +0.358     2.306 / 0.256
func    typ     +2.652     +0.193     +2.654     +0.189     1.533 / 0.193
func    fast    +3.344     +0.080     +3.349     +0.088     1.083 / 0.157
shift   slow    +5.700     +0.362     +5.673     +0.358     2.306 / 0.256
shift   typ     +6.677     +0.193     +6.677     +0.189     1.533 / 0.193
shift   fast    +7.249     +0.080     +7.259     +0.088     1.083 / 0.157
======  ======  =========  =========  =========  =========  ====================

==============================  ==============================  ==============================
figure                          release 1.5 (run 53)            release 1.4 (run 46)
==============================  ==============================  ==============================
ring_clk insertion / skew       1.101 / 0.163 slow,             1.099 / 0.162 slow,
                                0.704 / 0.104 typ,              0.703 / 0.103 typ,
                                0.473 / 0.072 ns fast           0.471 / 0.071 ns fast
static IR drop                  VDD 0.25% (3.01 mV),            VDD 0.24% (2.93 mV),
                                VSS 0.25% (2.94 mV)             VSS 0.24% (2.89 mV)
workload power (typ)            85.12 mW, 29.38 mW of it in     85.07 mW, 29.39 mW of it in
                                the clock tree                  the clock tree
DRC                             0 (862 rules)                   0 (862 rules)
LVS                             0 opens, 0 shorts, 149,289      0 opens, 0 shorts, 147,262
                                instances, 49,684 nets          instances, 49,530 nets
antenna (sign-off)              0 nets                          0 nets
antenna (strict deck)           no gate over 200                4 inputs over 200 (run 47)
antenna cells                   3,240 (2,784 at the SRAMs)      377
routing (sign-off)              0 violations, 49,599 signal     0 violations, 49,445 signal
                                nets                            nets
electrical, worst slew at slow  ``A_ADDR[0]`` of SRAM 1,        ``A_DIN[56]`` of SRAM 2,
                                0.330 of 0.595 ns               0.442 of 0.595 ns
standard-cell area              1.0254 mm2                      1.0081 mm2
wire length                     3.4447 m                        3.4283 m
==============================  ==============================  ==============================

The diodes add 0.0173 mm2 of cells and 0.5% of wire. The worst setup path
in ``func`` at slow, +0.804 ns, is SRAM 7's read of ``A_DOUT[36]`` into
``capture[484]``, and the worst hold path at fast, +0.080 ns, the scan path
from ``scan_in[6]`` to ``u_fit.run_direction[5]/SCD``, as in release 1.4.

Not run
-------

* No other Liberty revision was run on this layout (``make
  other-revision``, ``make views-revision``).
* No top level was built with the views.
* ``make reach``, ``make proof`` and the bench were not run again for the
  release beyond sign-off's ``bench`` and ``mutants``, since the RTL is
  release 1.4's; ``make ci`` runs them.

Checksums
---------

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
base/6_final.odb           d94b34664bcff78bf5069c5149788beb1d2e4f6f78f404fc379debc385d06c61
base/6_final.gds           e27bf36958cbcc26b7048cd4145b8e5bf1c5cebd2bc454e46ce7a20678b29281
base/6_1_fill.odb          d85c993bb1e403b24a81f8e7244afc4812a39b938f11b4eb2c076cceb30794ce
views/jsf.gds              e27bf36958cbcc26b7048cd4145b8e5bf1c5cebd2bc454e46ce7a20678b29281
views/jsf.v                5a5bcd97cb336f03ca9220c3705dc7e74f06d9ade02d6301aace4d6a05f5f372
views/jsf_power.v          bd57883185829f8883f3d47284eaefc4e9a61fe146c182ccceedcc242d666caf
views/jsf_slow.spef        d6ccd6941784217105d1b0556c6bb46fc0b9943f729031e1950e0bf0342451e9
views/jsf_typ.spef         2a265d5a8875da78e24059bbf875038dfda71a7b1a1d02c2c33f6610c6d6431a
views/jsf_fast.spef        51362f214d1abdbfa78de2b66560a51e075332becc260498283ac9f0e51b36b6
=========================  ================================================================

The committed views' checksums are in ``views/README.rst``.
