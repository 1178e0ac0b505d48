Design review of the plan
=========================

The plan was reviewed against the requirements before design work started.
Each review worked concrete cases through the plan: ordinary operation,
limits, errors and mode changes, and the budgets. Every fault that could be
shown with a failing case is listed below with its fix and the bench run or
flow run that covers it. Bench runs are named by their plusargs
(``tb/jsf_tb.sv``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The latency budget left out the SRAM read, capture and transport
       cycles. Reads of word ``a`` could start only after both beats of word
       ``a`` were registered, so stored rows reached the classifier 3 cycles
       after the live row, giving 33 cycles at a reach of 24.
     - high
     - Pixel SRAMs read word ``a + 2`` while writing word ``a``, and code
       SRAMs read one word ahead of their write. The pixel window holds rows
       ``y-1..y+1`` four beats longer.
     - ``test=workload`` prints ``FIGURE latency_cycles`` and fails over 30.
   * - 2
     - Chroma was blended against the wrong component. On a near-vertical
       red and white edge with ``w = 32``, pixel 100's Cb (128) blended with
       pixel 99's Cr (240) gave 184 instead of 115.
     - medium
     - Cb and Cr are blended per pair with the partner pair's Cb and Cr
       under one pair weight (the lane with the larger weight, lane 0 on a
       tie). The pixel window covers columns ``x-2..x+3``.
     - Coloured near-vertical and diagonal edges, bit-exact against the
       model (``test=edges``).
   * - 3
     - The frame-end drain stalls a source that sends frames back to back:
       1,200 lines at full rate plus a 5-line drain averages 964 cycles a
       line.
     - medium
     - None in the design. The drain fits in the vertical blanking of every
       supported panel timing. The specification states the shortest
       blanking that costs no stall (6 line periods).
     - Frames separated by the shortest stated blanking: no input stall, no
       lost pixel, 960 cycles a line (``test=workload``, and
       ``test=gaps`` at 128 pixels).
   * - 4
     - BIST read-back did not work with video stopped, and BIST entry during
       video broke the macro's rules: capture registers loaded only on
       ``adv``, and ``bist_en`` reached A_BIST_EN unregistered.
     - high
     - ``bist_en`` is registered into a BIST mode that stops video and
       functional accesses, keeps two idle cycles on each side of each
       A_BIST_EN change, and loads the capture registers every cycle.
     - Every macro written and read through the BIST ports with video
       stopped, BIST entered mid-frame, then a clean next frame
       (``test=bist``).
   * - 5
     - A reset of ``rst_n`` alone left the filter on default settings, so a
       1280x1024 stream ran as 1920x1200.
     - medium
     - The settings crossing carries the whole set, and after ``rst_n``
       ``pix_in_ready`` stays low until a whole set has arrived.
     - Small frame size committed, ``rst_n`` pulsed alone mid-frame, next
       frame bit-exact at that size (``test=resets``).
   * - 6
     - A reset of the sending side could change held data while the receiver
       sampled it, giving a mixed value.
     - medium
     - Held-data registers have no reset and load only while request and
       acknowledge are both low.
     - Each reset asserted in each cycle of a settings transfer and of a
       count transfer; the applied value is the old or the new one
       (``test=crossing``).
   * - 7
     - When the next frame came early, the frame boundary fell inside the
       pipeline, so a CONTROL change for frame ``f+1`` applied to the last
       26 beats of frame ``f`` and their blends were counted in ``f+1``.
     - medium
     - The drain also runs the lookahead and pipeline slots. Settings switch
       and the count latches at its end, before the next frame is accepted.
     - Frames back to back with a CONTROL and threshold change between them,
       output bit-exact and each count exact (``test=control``).
   * - 8
     - A count read could return a value that no frame produced (0x0100FF
       between frames of 0x00FFFF and 0x010000).
     - medium
     - Reading COUNT0 copies the whole count into a snapshot that COUNT1,
       COUNT2 and STATUS return.
     - Count read started in each ring cycle around a count update
       (``test=crossing``).

Second reading of the plan
--------------------------

A second reading found five more cases. All held for the plan and were
fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 9
     - After ``rst_n`` alone, ``pix_in_ready`` stays low for good: the ring
       side had nothing new to send, and no event started a transfer.
     - high
     - The ring side sends the whole committed set again and again.
     - ``rst_n`` alone with the settings written long before, video resumes
       at the next frame without a ring write (``test=resets``).
   * - 10
     - Settings loaded only after a drain, so a smaller FRAME_HEIGHT written
       later in the same blanking never loaded and every frame lost its last
       five rows.
     - medium
     - The latest whole set is loaded when an sof starts a frame. An sof at
       the first beat of a row ends the frame early, with a drain.
     - Smaller height committed in blanking, next frame with that many rows
       (``test=control``).
   * - 11
     - The SRAM schedule failed for widths such as 1366 pixels (683 beats):
       684 accesses in 683 cycles on one port.
     - medium
     - The last half word's write is queued into the next row, and code
       reads of the next row start one group early.
     - Widths with ``W / 2`` odd and ``W`` not a multiple of 16
       (``test=gaps``). Frames of 18 to 34 pixels back to back at full
       rate, where rows y-4 and y-3 once ran out of queued code words
       (``test=narrow``).
   * - 12
     - The last five rows left thousands of cycles early, since virtual
       lines ran at 960 cycles whatever the input line period was.
     - medium
     - Virtual lines start one measured line period apart.
     - Lines sent as bursts with idle gaps; the last rows keep the latency
       of the others (``test=gaps``).
   * - 13
     - A frame could start with half-written settings, such as a width of
       1408 between the two bytes of 1920.
     - medium
     - Writes go to staging registers, and a COMMIT write copies them to the
       set that crosses.
     - A frame boundary between the two width bytes without COMMIT changes
       nothing (``test=ring``).
   * - 14
     - The frame count counted every pixel with a nonzero weight. On an edge
       of contrast 1 no pixel moves, since ``(w * 1 + 32) >> 6`` is 0 for
       every weight up to 31, yet the count of the 64x12 frame ``count rule
       contrast 1 along rows`` read 150 with release 1.1's RTL.
     - high
     - Release 1.2 counts the pixels whose luma step is not zero (ECO:
       frame count).
     - ``test=edges``: frames of contrast 1 along rows and columns must count
       0, and frames of contrast 2 hold pixels with ``w`` = 15 and 16 on a
       rising step and 16 and 17 on a falling one; each frame fails if its
       content lacks the case it is built for. The patched bench fails on
       release 1.1's RTL in all twelve runs, and the ``faults`` entry of
       ``signoff/jsf_eco_count.toml`` repeats that on every sign-off run.
   * - 15
     - Where a sample and its moved value lie beyond the same clip limit,
       the clip cancels the step and the output does not change, so the
       rule must say whether such a pixel counts.
     - low
     - It counts, since the rule takes the step before clipping
       (Revelstoke-JSF interface, Registers).
     - ``test=edges``, frame ``count rule beyond the clip limits``: Y 240
       with a partner of 252 and ``w = 16``, steps cancelled at 235 and at 16.
   * - 16
     - Each routing of an ECO on the routed database moves wires of nets far
       from the change.
     - medium
     - Holding every untouched net's wires did not route clean on this block
       (specification at commit 413a569, ECO: frame count, Routing). The
       project's routine is used, and the clock tree is checked again on the
       ECO layout.
     - ``nets_rerouted`` of ``signoff/jsf_eco_count.toml`` against its goal,
       and ``make check-clock`` on the ECO layout (``runs/release-1.2.rst``).
   * - 17
     - A repair round after the ECO could resize or remove start cells.
     - medium
     - The round runs only on sign-off's misses, resizes only where the
       larger cell fits at the same origin, and never calls
       ``repair_design``.
     - The record lists the round's cells apart from the ECO's
       (``runs/release-1.2.rst``), and ``frozen`` holds every start cell in
       place.
   * - 18
     - The bench holds twelve runs, the most that sign-off allows, so new
       cases cannot have runs of their own.
     - low
     - The count cases join ``test=edges`` and ``test=control``.
     - The design and bench checks of ``signoff/jsf_eco_count.toml`` on the
       patched copy (``make ci``).
   * - 19
     - An ECO that copies a new count adder places it on free sites away
       from its registers: run 27's copied adder missed setup at slow by
       1.354 ns.
     - high
     - The new registers take over the readers of ``weighted_q[1:0]`` and
       ``final_beat_q`` (``eco/count/handover.txt``), so release 1.1's adder
       and frame result logic stay as placed and routed, and the ECO copies
       only the moved flags' logic (specification at commit 413a569, ECO:
       frame count, Cells and nets).
     - Sign-off's ``slack`` on the ECO layout and the equivalence check
       against the patched netlist (``runs/release-1.2.rst``).
   * - 20
     - New scan flops stitched into one chain unbalance the chains, and our
       floorplan check could not trace chains through the delay cells of a
       routed layout.
     - medium
     - Each new flop joins one of the shortest ``clk`` chains, and
       ``scripts/check_floorplan.tcl`` follows delay cells as buffers and
       passes antenna diodes.
     - ``make check-floorplan`` on the ECO layout (run 28 failed its balance
       at 1,191 flops in chain 6), and the same check on a copy of run 28's
       layout with one scan input behind a hold cell disconnected, which
       failed its chain, coverage and balance (``tests/floorplan/tamper.tcl``,
       ``runs/release-1.2.rst``).
   * - 21
     - The worst setup path of release 1.2 at slow (+0.241 ns) was a BIST
       input into SRAM 0: two hold delay cells at the port end of the net
       delayed every macro pair (1.75 ns), and an sg13g2_buf_1 drove
       140 fF across the strip (0.81 ns).
     - medium
     - ``flow/bist_inputs.tcl`` rebuilds each BIST input after the tree: an
       sg13g2_buf_8 at the port, one sg13g2_buf_4 a macro channel, and hold
       delay split between the port and each pair (specification, BIST
       inputs).
     - Sign-off's ``slack`` in run 42, release 1.3: setup +0.704 ns at
       slow, the worst path an SRAM read (run 36: +0.701 ns, no BIST input
       among the four worst).
   * - 22
     - Clock insertion of ``clk`` at slow was 2.622 ns against the 2.7 ns
       limit: the latest sink sat behind a 0.77 ns balancing delay cell,
       0.37 ns later than the latest sink without one, since the balancing
       aimed at a placement estimate that differed from sign-off by branch.
     - medium
     - Trees under the clock gates, gates at their loads, a 0.20 ns balance
       window, and the layer resistance of the kit (specification, Clock
       tree, and Estimates and margins).
     - ``make check-clock`` against the 2.55 ns target in run 42: 2.315 ns
       and 0.272 ns skew at slow (run 36: 2.419 and 0.319 ns).
   * - 23
     - The flow's layout of release 1.1 missed hold at fast by 0.066 ns on
       46 endpoints: the flow's layer values put the clock 0.5 ns late at
       fast and read those endpoints at +0.074 ns or more.
     - medium
     - ``flow/layer_rc.tcl`` takes the kit's resistance and sign-off's
       corner scales; hold is repaired in a call of its own, to 0.13 ns
       since run 36 (specification, Setup and hold margins).
     - Sign-off's ``slack`` and goal on the flow's layout: -0.017 ns in run
       36 (margin 0.05 ns), +0.017 ns in run 40 (0.13 ns), +0.094 ns in
       run 42 with 0.06 ns more at the strip's registers, whose clock the
       estimate reads early (specification, Setup and hold margins).
   * - 24
     - The flow's layout of release 1.1 had 6 slew and 5 capacitance misses
       (431.1 fF against 300 fF): repair after global routing ran before
       the incremental routes of its own buffers, which made detours.
     - medium
     - ``flow/grt_close.tcl`` repairs again on the final routes until a
       pass changes nothing, with slew to 40% inside its limit since run
       36.
     - Sign-off's ``electrical`` on the flow's layout: two slew misses at
       SRAM data inputs in run 36; none in runs 40 and 42 (worst SRAM pin
       0.441 of 0.595 ns at slow in run 42).
   * - 25
     - Detailed routing left Metal5 shorts over the SRAM strip: the supply
       via stacks leave 44% of Metal5's tracks straight there, and the
       antenna rounds raised the shorts from 2 to 6.
     - medium
     - ``flow/drt_post.tcl`` routes the nets of each violation left, the
       nets over the antenna rule and the clock nets with a non-default rule
       again. Since run 36 the stacks have one row of cuts, which leaves 78%
       of the tracks straight.
     - Sign-off's ``routing``, ``lvs``, ``antenna`` and ``drc`` on the
       flow's layout: one Metal5 short and one antenna net in run 36; none
       in runs 40 and 42, where the router ended its first 64 iterations
       at 0 violations (``runs/release-1.3.rst``).
   * - 26
     - The ECO's three registers of release 1.2 took their reset from the
       reset tree's root net, 250.9 fF of the 300 fF limit at slow.
     - low
     - The registers are in the RTL, and the flow buffers their reset like
       any other.
     - ``make reset-tree`` in run 42: root net 19.2 fF, largest net
       193.9 fF (run 36: 18.6 and 232.4 fF).
   * - 27
     - Release 1.2's scan chain list mixed escaped and plain names (2 and
       8,426), since the ECO read the list as Tcl lists.
     - low
     - The flow writes the list. ``make scan-flush`` fails on a list that
       mixes the forms, and checks that on a copy with one name changed.
     - ``make scan-flush`` in runs 36 and 42 (all 8,428 bus bits
       escaped), and on release 1.2's list, which fails it.

Budgets
-------

The budget review recomputed these figures without finding a fault. They are
confirmed or corrected by the flow runs in ``runs/``.

* Core 2,310 x 1,440 um at 54% with 0.60 mm2 of cells.
* SRAM read path slack about +0.85 ns at the slow corner.
* Transport across the die about 3.7 ns of 8.33 ns.
* Clock insertion about 2.2 to 2.4 ns against the limit of 2.7 ns.
* SRAM input hold needs about 0.3 ns of delay a net at the fast corner.
* Channel mouths use about 65% of the vertical tracks, so ``bist_dout`` is
  spread over the four channels.
