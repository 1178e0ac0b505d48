Run 15: make signoff from a clean checkout
==========================================

Run 15 is ``make signoff`` on a clean clone of commit a663e94, with an empty
build folder and an empty home, 8 threads. It built every stage from
synthesis to the flow's GDS and stopped at the first ECO session, whose
global-routing hook read ``JSF_KEEP_SIZE_CELLS``, which the ECO's sessions
did not get. Commit 48b8d8c passes it to them. We pulled that commit into
the same clone and ran ``make signoff`` again. The flow's stages were not
run again, since their inputs are equal in content, so the build continued
with the ECO.

The flow's layout
-----------------

Synthesis, floorplan, placement and the clock tree wrote the same databases
as run 14's build of 506a4af (the register-size setting acts on repair
only, and the tree stage's repair changed no register). Global routing left
no overflow at 25.86% of its resources. Detailed routing with antenna
repair took 1 hour 42 minutes and left no antenna violation. Sign-off's
routing check found no fault on this layout (``-D layout=base --only
routing``), and its timing checks (``--only timing``) passed:

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.492      +2.138      +3.052
hold, func          +0.150      +0.095      +0.020
setup, shift        +5.629      +6.658      +7.259
hold, shift         +0.150      +0.095      +0.020
==================  ==========  ==========  ==========

The ECO
-------

The first ECO session (38 minutes) found no slew or capacitance miss and
setup at +0.693 ns, but its own extraction read hold at -0.013 ns where
sign-off had read +0.020 ns, so it added 38 hold cells. It routed those
nets and the 300 clock nets with a non-default rule again, and once more
the 44 nets on which detailed routing stopped (DRT-1010). The antenna
session (17 minutes) inserted 65, 16 and 2 diodes in three rounds and
ended with one net still over the limit in its own check:

.. code-block:: text

   Net: net21938
     Pin:   wire25672/A (sg13g2_buf_4)
       Layer: Metal2
         Cumulative area ratio:  207.87
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Sign-off's routing check found no fault on the ECO's layout, so the second
round passed it on unchanged, and sign-off judged it.

Sign-off
--------

``signoff run signoff/jsf.toml --record -j 8`` on the ECO's layout ended
with SIGNOFF FAIL: 27 checks passed and antenna failed on net21938 (ratio
207.87 against 200 on Metal2, at wire25672/A). DRC (862 rules, 30 minutes)
and LVS (145,405 instances, 48,224 nets, 331 ports) found nothing, and the
routing check no open, short or rule violation.

==================  ==========  ==========  ==========
slack (ns)          slow        typ         fast
==================  ==========  ==========  ==========
setup, func         +0.113      +1.898      +2.889
hold, func          +0.145      +0.101      +0.036
setup, shift        +5.626      +6.657      +7.258
hold, shift         +0.145      +0.101      +0.036
==================  ==========  ==========  ==========

The ECO's layout has 0.379 ns less setup slack at slow than the flow's
layout, and 0.016 ns more hold slack at fast. We did not trace which of the
ECO's changes (38 hold cells, the clock nets routed again) took the setup
slack. Static IR drop was 0.21% on VDD and 0.15% on VSS at 93.07 mW,
coverage 99.8% of lines and 99.1% of branches, mutants 29 of 30 and 19 of
20, cell area 1.006 mm2.

Our own checks
--------------

On the ECO's layout, every script of our own passed: ``make check-clock``
(clk 2.566 ns insertion and 0.518 ns skew at slow, 1.669 and 0.320 at typ,
1.178 and 0.235 at fast; ``ring_clk`` at most 1.118 and 0.165; worst clock
pin slew 0.080 ns; no open net in the parasitics), ``make check-slices``,
``make scan-flush`` (every chain in order and flushed, the self-test failing
on chain 3 alone), ``make xcheck``, ``make check-floorplan`` and ``make
views``. They ran twice: started by hand with the same commands while
sign-off's DRC ran, and then by ``make signoff`` after sign-off. Both
passed. ``make signoff`` exited with status 2, from sign-off's verdict.

Cause and next step
-------------------

The antenna session stops after three rounds whatever its last check
finds, and the Makefile starts a second ECO round only on a fault in
sign-off's routing check. The next change is to let a remaining antenna
violation start the second round too, whose antenna session then repairs
it. The change was not made in this run.
