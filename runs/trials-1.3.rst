Release 1.3 trials: runs 30 to 34, 37 to 39 and 41
===================================================

These runs built the RTL of commit b7581a8, with the frame count of release
1.2 in the RTL, up to the clock tree or global routing, and decided the
changes of the flow that runs 35 and 36 carry. Runs 31 to 34 started from run
30's placed database unless a row says otherwise. Setup is at slow and hold
at fast. "Sign-off constraints" means OpenSTA on the stage's database with
``constraints/func.sdc`` as sign-off reads it (``scan_en`` and
``scan_mode`` at 0), the flow's layer values of that run and the global
routes' parasitics. The flow's own figures also time ``scan_en`` and
``scan_mode``.

Run 30: release 1.2's flow on the new RTL
-----------------------------------------

Commit feb0416, the flow of release 1.2 unchanged: ``make grt`` at 4
threads, then ``make final`` in a worktree of its own, and sign-off's
routing, parasitics, slack, electrical, antenna, DRC and LVS checks.

==========================================  =========================================
figure                                      run 30
==========================================  =========================================
clock balance at the tree stage, slow       sinks from 2.613 to 2.935 ns, 134 delay cells
worst register path at global routing       +0.237 ns, ``u_codesched.fetch_word[51]``
worst BIST path at global routing           +0.371 ns, ``A_BIST_BM[28]`` of SRAM 5
hold at fast at global routing              +0.050 ns (215 hold buffers)
detailed routing                            1 violation, then 10, 1 and 0 antenna nets in three rounds
sign-off's checks on the flow's layout      routing, DRC, LVS, antenna, electrical pass; slack fails
setup, sign-off                             +0.067 ns (func, slow)
hold, sign-off                              -0.008 ns (fast, 1 endpoint, a scan path)
==========================================  =========================================

Run 31: setup repaired to 0.6 ns in one call
--------------------------------------------

``SETUP_SLACK_MARGIN`` 0.6 at the tree and after global routing, with hold
repaired in the same call (``make grt SETUP_SLACK_MARGIN=0.6``). At global
routing the worst register path rose to +0.573 ns (``u_codesched.line_place[2]``),
but hold repair put in one buffer against run 30's 215 and left
``u_lhc.g_queue[7].queue[148]`` 0.041 ns short at fast (its setup slack
+7.809 ns). Hold repair adds no delay where setup through the driver is
under the setup margin, so release 1.3 repairs hold in a call of its own
with a setup margin of 0.2 ns.

Run 32: the clock tree
----------------------

Three changes of ``flow/clock_tree.tcl``, ``flow/clock_balance.tcl`` and
``flow/layout.mk``, each judged with ``make check-clock`` on the tree
stage's database with the placement estimate (clk at slow):

==============================================  ================  ============
tree                                            insertion / skew  delay cells
==============================================  ================  ============
release 1.2's                                   2.939 / 0.316 ns  134
gates at their loads, trees under the gates     2.547 / 0.380 ns  73
balance branch by branch where too close        2.547 / 0.252 ns  89
balance window 0.20 ns                          2.547 / 0.193 ns  117
==============================================  ================  ============

Clock cells fell from 2,510 to 1,593. At global routing check-clock read
2.596 / 0.285 ns. On release 1.1, the placement estimate had put the
insertion 0.183 ns above sign-off's figure.

Run 33: the BIST inputs
-----------------------

``flow/bist_inputs.tcl`` after the tree, one run each from the same tree:

==========================================  ==============  ==============
figure at global routing                    without hook    with hook
==========================================  ==============  ==============
worst setup, sign-off constraints           +0.262 ns       +0.738 ns
BIST setup, sign-off constraints            +0.262 ns       +1.573 ns
BIST hold, sign-off constraints             +0.146 ns       +0.243 ns
worst hold, sign-off constraints            +0.031 ns       +0.031 ns
cells on the BIST input trees               1,667           1,794
==========================================  ==============  ==============

Run 34: layer values, repair on the final routes, Metal5
--------------------------------------------------------

* Layer values of the kit (``flow/layer_rc.tcl``): on release 1.1's global
  routes the clock pin of ``capture[137]`` at fast moved from 1.407 to
  0.956 ns (sign-off 0.906 ns). On the new RTL with the tree rebuilt, the
  clock balance ended at sinks from 1.997 to 2.362 ns, and the worst
  register path at global routing was +0.514 ns with a 0.2 ns margin.
* Repair on the final routes (``flow/grt_close.tcl``): the first pass
  repaired 32 nets (5 for slew, 27 for capacitance) and 3 hold endpoints
  that the stage had left; three passes ended with no slew or capacitance
  violation.
* Metal5 over the SRAMs: blocking Metal5 across each SRAM at the height of
  its via stacks left 1,778 GCells with overflow after 30 iterations, and
  holding back 15%, 20% or 30% of Metal5 over the SRAMs (10% now) left 12, 9
  and 75 overflowing edges. Detailed routing of the new RTL showed 2,434
  and 2,573 Metal5 shorts in iterations 0 and 1, against 2,576 and 2,743 for
  release 1.1.
* Routing again after the antenna rounds (``flow/drt_post.tcl``) on release
  1.1's flow layout: one pass took the router's 6 Metal5 shorts to none and
  0 nets without wires, and left one net over the antenna rule
  (``net25611``, a BIST net, Metal4 cumulative ratio 253.5 against 200).
  On that result, the pass that repairs antennas first ended with 0
  violations, 0 nets without wires and 0 nets over the antenna rules.

Run 37: BIST trunks below the macros
------------------------------------

Run 36's detailed routing ended with 34 to 40 Metal5 shorts over the
macros, and 17 of the 34 in one report were on the BIST trunk nets, which
crossed two macros at the height of the pairs' pins. In a worktree of
commit 633c035 (``make route`` at 6 threads, from run 35's placement),
``flow/bist_inputs.tcl`` put each trunk buffer in its channel 5 um below
the macros, so that the trunk ran in the south band and each branch up its
channel. The clock tree and the BIST hold were as in run 36 (847 branch
delay cells, worst BIST hold +0.125 ns at the tree stage). Global routing
ended with 6 overflowing edges (Metal2 and Metal4, vertical) and
5,295,261 um of wire against run 36's 4,208,551 um, and the stage stopped
(GRT-0116): the branches up the channels took the vertical tracks that the
capture registers there need. The change was not kept.

Runs 38 and 39: the second full run's flow to global routing
------------------------------------------------------------

Both ran ``make grt`` at 8 threads in a clone of 81d57b8 with the changes
that the second full run carries (specification, Estimates and margins, and
Setup and hold margins), from run 35's synthesis. With the SRAM grid's
one-row stacks the placement differed from run 35's, and the placement's own
repair turned the fixed slice register ``capture[502]`` into
sg13g2_sdfrbpq_2, which ran past its row (DPL-0033). Registers therefore
keep their size from the placement's repair on. Run 39 continued from run
38's placed database.

=========================================  ===================  ===================
figure                                     run 38               run 39
=========================================  ===================  ===================
hold margin, slew margin on final routes   0.10 ns, 20%         0.13 ns, 40%
hold cells at the tree stage               736                  1,665
electrical and hold buffers, final routes  1 and 3              510 and 11
overflow after global routing              0                    0
standard cells and macros, utilization     64%                  65%
setup, sign-off constraints, slow          +0.546 ns            +0.566 ns
hold, sign-off constraints, fast           +0.092 ns            +0.100 ns or more
=========================================  ===================  ===================

Run 36's flow had put 354 hold cells at the tree stage. Of run 39's new
buffers after global routing, 565 drive SRAM pins.

Run 41: hold repaired to 0.18 ns everywhere
-------------------------------------------

``make signoff`` on a fresh clone of commit 7cccfc4, with run 40's flow
folder, so that the flow ran again from the clock tree. The tree stage's
hold repair found 7,723 endpoints under 0.18 ns, put in 633 hold buffers
and grew the cell area by 4.9% (run 40: 1,665 buffers, 1.3%). Global
routing ended with no overflow at 67% utilization, and with sign-off's
constraints on its routes setup read +0.167 ns at slow on
``u_ctrl.line_clock[1]`` to ``u_ctrl.clock_ahead[15]``, whose nets the
new cells had loaded (run 40: +2.320 ns on that endpoint, +0.566 ns worst).
That is short of the setup goal, so the run was stopped in detailed
routing, and release 1.3 repairs hold to 0.13 ns with 0.06 ns more at the
registers in the macro strip.
