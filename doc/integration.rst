Revelstoke-JSF integration notes
================================

``jsf`` is delivered as one hard macro of 2,348.64 x 1,477.98 um on IHP
SG13G2, with eight SRAMs inside. This document tells the chip team what the
hand-off views contain, how the macro is supplied, clocked and reached, and
what the top must add. The function and the port protocols are in the
specification (``doc/plan.rst``) and the interface (``doc/interface.rst``).

Release 1.5
-----------

Release 1.5 mends antenna faults of release 1.4 that sign-off does not see
and signs off the flow's own layout with no repair round, in run 53
(``runs/release-1.5.rst``). ``views/`` holds its views. For the chip team:

* The block has an antenna diode beside each SRAM input pin and beside
  each register that an SRAM output drives, 2,784 in all, and its wires
  stay within 90% of the checker's antenna limits. The kit's antenna deck,
  made strict so that a diode or driver counts only from the metal that
  joins it, finds no gate over the limit on the GDS with the SRAMs' own
  wires (``make antenna-strict``). On release 1.4's layout it found four
  inputs over it, up to 234.6 against 200 (run 47).
* Function, registers, pins, ``jsf.lef`` and ``jsf_scan_chains.txt`` are
  release 1.4's.
* Clock insertion of ``clk`` at slow is 2.306 ns with 0.256 ns of skew
  (release 1.4: 2.294 and 0.273 ns). Setup is +0.804 ns at slow and hold
  +0.080 ns at fast (+0.813 and +0.088 ns). Workload power is 85.12 mW
  (85.07 mW). The models below are release 1.5's, and the top should
  balance to them.

Release 1.4
-----------

Release 1.4 mends two faults of release 1.3 at the video and memory test
ports and signs off the flow's own layout with no repair round, in run 46
(``runs/release-1.4.rst``). ``views/`` holds its views. For the chip team:

* BIST entry empties the block's input buffer. Beats accepted up to edge
  ``k + 1`` of the entry, and a frame start that the block held through an
  early frame end's drain, are dropped with the cut frame, so video
  restarts only at the next ``pix_in_sof`` after BIST, as the interface
  gives it (Memory test port). In release 1.3 such a beat could start a
  frame after BIST.
* An early frame end at the next row start keeps the latency limit: the
  first virtual line takes the slot of the next row's first beat, so every
  row leaves within 30 cycles of its input at a reach of 24 (24 at a reach
  of 12). Release 1.3 took one cycle more there. Every other case of the
  latency, the throughput and the port protocols is unchanged.
* Registers, the ring format and the pins are unchanged. ``jsf.lef``
  equals release 1.3's and release 1.2's.
* Clock insertion of ``clk`` at slow is 2.294 ns with 0.273 ns of skew
  (release 1.3: 2.315 and 0.272 ns). Setup is +0.813 ns at slow and hold
  +0.088 ns at fast (+0.704 and +0.094 ns). Workload power is 85.07 mW
  (85.08 mW). The models below are release 1.4's, and the top should
  balance to them.
* The scan chains keep their lengths, and the flow stitched them again on
  the new placement, so the order in ``jsf_scan_chains.txt`` is new. Every
  flop there is named with a backslash before each bracket.

Release 1.3
-----------

Release 1.3 builds release 1.2's function again from the RTL and signs off
the flow's own layout with no repair round, in run 42
(``runs/release-1.3.rst``). ``views/`` holds its views. For the chip team:

* The function, the registers and the port protocols are release 1.2's,
  the frame count included, and the latency, throughput and cycle timing at
  every port are unchanged.
* ``jsf.lef`` equals release 1.2's: outline, pins, pin order and
  obstructions stay, and so do the supply straps on TopMetal1.
* Clock insertion of ``clk`` at slow is 2.315 ns with 0.272 ns of skew
  (release 1.2: 2.622 and 0.415 ns), so the top has 0.385 ns to the 2.7 ns
  limit. The models' insertion delays and port arcs below are release
  1.3's, and the top should balance to them.
* The block's margins are larger: setup +0.704 ns at slow and hold
  +0.094 ns at fast (release 1.2: +0.241 and +0.027 ns). Workload power is
  85.08 mW (94.72 mW).
* The scan chains keep their lengths (1,187 flops in chain 0, 1,188 in
  chains 1 to 6, 178 on ``ring_clk``), and the flow stitched them again on
  the new placement, so the order in ``jsf_scan_chains.txt`` is new. Every
  flop there is named with a backslash before each bracket.
* The BIST inputs keep their budget of 0 to 40% of the period from the
  mean ``clk`` arrival (Clocks and timing, below). Inside, each input is
  buffered once a channel, with the hold delay split between the port and
  each macro pair.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with one functional ECO (specification,
Frame count), signed off in run 29 (``runs/release-1.2.rst``).
``views/`` holds its views. For the chip team three things change.

* The frame count. COUNT0 to COUNT2 give the pixels whose luma step is not
  zero, where releases 1.0 and 1.1 give the pixels with a nonzero weight
  (interface, Registers). Firmware that sets EDGE_THRESHOLD from the count
  reads fewer pixels on low-contrast content: an edge of contrast 1 counts 0.
  The count is latched one ``clk`` cycle later after the frame's drain,
  within the crossing's round trip. Video, latency, throughput and every
  other register are unchanged.
* The scan chains. The ECO adds three scan flops:
  ``u_out.final_beat_counted`` joins chain 1, ``u_out.counted[1]`` chain 3
  and ``u_out.counted[0]`` chain 5, so the ``clk`` chains hold 1,187 flops
  (chain 0) and 1,188 (chains 1 to 6). ``jsf_scan_chains.txt`` names the
  three new flops with a backslash before each bracket and the others
  without one.
* The views. ``jsf.lef`` equals release 1.1's, so pins, outline and
  obstructions stay. The Liberty models, the netlists, the SPEF and the GDS
  are written again from the ECO layout, and the SDCs name other reference
  pins for the port budgets with the same delays.

Views
-----

``make views`` writes the views of the layout that sign-off judges (the
flow's own layout, variant ``base``, since release 1.3) into ``build/views``
and checks them with ``scripts/check_views.py``. The views in ``views/`` are
release 1.5's, written in run 53. Each timing model is written in an
openroad session that holds one corner's Liberty files only, so that no
corner's delays leak into another's model. On run 15's layout it takes 3
minutes 38 seconds from an empty folder, 1 minute 22 seconds of them for
the check (record *Views 16*).

====================  ========================================================
file                  content
====================  ========================================================
jsf.gds               the layout, with the SRAMs' and cells' own layouts
jsf.lef               abstract: outline, signal pins on Metal2 and Metal3,
                      supply pins on TopMetal1, Metal1 to Metal5 blocked,
                      nothing on TopMetal2
jsf.v                 gate netlist of the final layout without supplies:
                      every instance with a signal pin, antenna diodes
                      included
jsf_power.v           gate netlist with VDD and VSS on every instance,
                      fillers and decaps included
jsf_scan_chains.txt   each scan flop with its chain, in shift order
jsf_CORNER.spef       parasitics of the final layout at slow, typ and fast
jsf_MODE.sdc          the block's constraints in ``func`` and ``shift``,
                      resolved against the layout (port budgets name their
                      reference register)
jsf_MODE_CORNER.lib   Liberty timing model of the block, for each mode at
                      slow, typ and fast
====================  ========================================================

The LEF blocks Metal1 to Metal5 whole over the macro. On TopMetal1 it
holds the supply straps as the VDD and VSS pins and nothing else, since the
block draws nothing else there, so the gaps between the straps stay open to
the top. On TopMetal2 it holds nothing. The netlist without supplies keeps
the 3,240 antenna diodes of release 1.5 (run 53), whose pins the SPEF loads. Without them OpenSTA
leaves those pins out of the parasitics, and ``bist_dout[0]`` comes out
0.031 ns early at slow (record *Views 16*).

The corners are those of the kit's Liberty files: slow (1.08 V, 125 C), typ
(1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs at -55 C). The kit
ships the SRAM's Liberty characterized at all three corners, so no timing
figure rests on a typical-only SRAM model. The kit has one extraction rule
set, so the typical SPEF is OpenRCX's extraction with it. The slow and fast
SPEFs scale its capacitance by 1.12 and 0.88, as sign-off's parasitics for
those corners do.

The models are written by OpenROAD's ``write_timing_model`` from the mode's
resolved SDC without its ``set_driving_cell`` lines, since the model would
count a port's driving cell into each arc of that port. The model tool sets
the port delays, port loads and derates aside, so the models contain no
on-chip variation derate, no clock uncertainty and no port budget. The top
applies its own. Each model has setup and hold arcs from the inputs to
their clock, clock-to-output arcs, and the clock tree's shortest and longest
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
supply pins are left out of the models, as the kit's Liberty files leave
them out. The LEF carries them.

Each setup and hold arc is a single value, and each clock-to-output arc
depends on the output load alone. A model thus takes every input, clocks
included, at an ideal edge, and each output arc is the latest of the
output's paths, also where the top checks hold against it.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

The check holds each model to the block's own timing on a sample of port
arcs. For each mode and corner it times the block (``jsf.v`` with that
corner's SPEF and the kit's Liberty files) and the model (in a top with the
block's ports) in openroad sessions of their own. Both get the mode's SDC
as the model was written from it: clocks, case analysis, loads and path
exceptions, without drivers, derates and uncertainty, and with an input or
output delay of 0 at the port's clock edge in place of the port budgets.
An input's setup figure is the largest arrival minus capture latency plus
setup time over its endpoints, its hold figure the largest capture latency
minus arrival plus hold time, as ``write_timing_model`` takes them, and an
output's figure is its latest arrival.

The sample holds every single-bit port of the pixel, ring, BIST, scan and
reset interfaces, both ends of each bus, and for each interface the ports
with the model's smallest and largest figure of each kind: 55 to 59 ports
and 172 to 184 arcs for each mode and corner. The check fails when an arc
is in one of block and model alone, or when they differ by more than
5 ps. Setup and hold figures agree to 0.0001 ns. The clock-to-output tables
interpolate the last driver's own load table between its points, where the
block times the extracted net to the pin, and differ by 0.0020 ns at most.
A model of the wrong corner or mode differs by far more: the typical model
checked as fast by 0.23 ns on the median arc, and the ``shift`` model
checked as ``func`` by 2.27 ns on ``rst_n``, with no arcs on ``bist_en``.

The check also times both sides once more with the SDC's drivers
(``sg13g2_buf_2`` or ``sg13g2_buf_4`` on every input, clocks included) and
prints how far the block then moves from the model, without judging it.
The first cell behind each pin sees the driver's slew, and the clock trees
see the clock pin's, which the models leave out. The top should allow that
much on the block's port paths, or keep the slew at the block's pins near
an ideal edge. On run 15's layout (record *Views 16*):

=======  =======  ======  ==============  =======================================
mode     corner   arcs    largest          with the SDC's drivers
                          difference
=======  =======  ======  ==============  =======================================
func     slow     176     0.0017 ns       0.105 ns, ``pix_in_sof`` setup
func     typ      180     0.0016 ns       0.051 ns, ``pix_in_sof`` setup
func     fast     172     0.0020 ns       0.023 ns, ``pix_in_sof`` setup
shift    slow     180     0.0017 ns       0.082 ns, ``ring_out_data[6]`` output
shift    typ      184     0.0016 ns       0.043 ns, ``ring_out_data[6]`` output
shift    fast     180     0.0020 ns       0.019 ns, ``ring_out_data[6]`` output
=======  =======  ======  ==============  =======================================

On release 1.2's layout (run 29) the largest difference was 0.0022 ns at
every mode and corner, on 162 to 174 arcs, as on release 1.1's. On release
1.1's layout (run 24, ``make views`` on its ECO layout) the
largest difference was 0.0022 ns at every mode and corner, on 162 to 174
arcs, and with the SDC's drivers the block moved up to 0.127 ns from the
model (``pix_in_data[17]`` setup at slow). On release 1.0's layout (run 20)
the largest differences were 0.0026 ns at slow, 0.0021 ns at typ and
0.0022 ns at fast.

Liberty revision
~~~~~~~~~~~~~~~~

The models, the block's timing in the check and sign-off of release 1.1
all read the kit's Liberty files, standard cells at revision 0.1.4
(``doc/plan.rst``, Timing libraries). The flow platform's copies hold
revision 0.1.3 of the same cells. If the top is timed with that revision,
the block's own margins move as below: sign-off's parasitics and timing
checks on release 1.1's layout with the platform's files (``make
other-revision``, run 24), against sign-off with the kit's files. These
figures are not signed off.

=====  ======  ==================  ==================
mode   corner  0.1.4, signed off   0.1.3, not signed
                                   off
=====  ======  ==================  ==================
func   slow    setup +0.262,       setup +0.340,
               hold +0.179         hold +0.227
func   typ     setup +2.010,       setup +2.068,
               hold +0.078         hold +0.119
func   fast    setup +2.984,       setup +3.034,
               hold +0.021         hold +0.052
shift  slow    setup +5.581,       setup +5.598,
               hold +0.179         hold +0.227
shift  typ     setup +6.638,       setup +6.650,
               hold +0.078         hold +0.119
shift  fast    setup +7.254,       setup +7.263,
               hold +0.021         hold +0.052
=====  ======  ==================  ==================

All figures are in ns. The block keeps positive margins with either
revision, and revision 0.1.3 gives more margin at every corner, in setup
and in hold. The models differ more:
``make views-revision`` (``tests/views/revision.sh``) writes every model
again from the platform's files, and on release 1.1's views they differ by
up to 0.126 ns at slow, 0.099 ns at typ and 0.064 ns at fast in both
modes, each time on the setup arc of ``pix_in_valid``. A top timed with
the other revision should use models written from it. With the ``func``
model at slow replaced by the one from the platform's files, the views
check failed on that model alone (162 of 162 sampled arcs more than 5 ps
from the block), as it must.

The check fails when a view is missing or empty, when the two netlists
differ in anything but the supplies and the instances without signal pins,
when an instance of the netlist with supplies lacks VDD or VSS or has a
supply pin on the wrong net, when the LEF, the models and the netlist
disagree on the ports, when the LEF blocks other layers than Metal1 to
Metal5, has the supplies off TopMetal1, signal pins off Metal2 and Metal3
or off the edge, or any shape on TopMetal2, when the GDS draws TopMetal1
outside the LEF's supply pins or anything on TopVia2 or TopMetal2, when
the LEF outline is not the GDS outline, when a scan flop is not in the
netlist, when a SPEF or SDC is not of its corner or mode, when OpenSTA
warns on a model or in a session of the comparison, when any
clock-to-output or insertion delay arc is not slower at slow than at typ
and at typ than at fast, and when a sampled arc fails as above. Record
*Views 16* shows it failing on a slow model checked as fast, on a ``shift``
model checked as ``func``, on a LEF with the TopMetal1 obstruction and one
strap fewer, and on a netlist without the antenna diodes beside a netlist
with one supply pin on the wrong net.

These figures rest on the SRAMs' abstract or typical views and are
estimates:

======================================  =====================================================
figure                                  rests on
======================================  =====================================================
static drop of 0.22% on VDD and 0.15%   the SRAMs' LEF abstracts, since the analysis draws
on VSS (Physical)                       each SRAM's current at its supply pins and leaves the
                                        drop inside it out, and the power below
94.69 mW of workload power (Physical),  the SRAMs' typical Liberty power tables, since
18.04 mW of it in the SRAMs             sign-off computes power at the typical corner alone
                                        (run 24)
capacitance of the wires that cross     the SRAMs' LEF obstructions, which the extraction
the SRAMs on Metal5                     sees in place of their layout
======================================  =====================================================

Physical
--------

The signal pins sit on the die edge, each 0.2 x 1.0 um on a routing
track:

====================================  =======  =========  ==================
ports                                 edge     layer      pitch
====================================  =======  =========  ==================
``pix_in_*``                          west     Metal3     5.04 um
``pix_out_*``                         east     Metal3     5.04 um
``clk``                               south    Metal2     20 um from the
                                                          core's west edge
resets, ``ring_*``, ``scan_*``        south    Metal2     4.8 um
``bist_*``                            north    Metal2     0.96 um, over the
                                                          four SRAM channels
====================================  =======  =========  ==================

``VDD`` and ``VSS`` are vertical TopMetal1 straps over the whole core, 2.2
um wide, one pair every 75.6 um, first VDD strap 13.6 um from the core's
west edge. Inside the block they join the Metal1 rails by via stacks, the
SRAMs' Metal4 supply pins, and horizontal Metal5 straps over the south
band (1.8 um wide, one pair every 75.6 um), all under the LEF's
obstruction. The TopMetal1 straps are the supply pins. The top joins them
from TopMetal2 with TopVia2 and draws nothing else on TopMetal1 over the
macro. The block draws nothing on TopMetal2, so the top
may route and strap over it there. The block's own static drop is 0.24% of
VDD (3.01 mV) and 0.25% on VSS (2.94 mV) at 85.12 mW of workload power, fed
at the TopMetal1 pins (release 1.5, run 53, sign-off). Drops of the block
and the chip add, so the block uses about a twelfth of the 3% limit on
VDD and leaves 2.75% to the chip's grid down to the block's pins. Since
release 1.3 each via stack from a TopMetal1 strap to an SRAM's Metal4
supply pin has one row of cuts, inside the LEF's obstruction.

The LEF has no antenna figures, so the top's antenna check does not see the
gates inside the block that its wires charge. Each of the 209 signal inputs
leads to one or two cell inputs inside the block (a buffer or a hold delay
cell), and 15 of them also have an antenna diode on the port's net from the
block's own repair (release 1.5, run 53). Put an antenna diode (sg13g2_antennanp) beside each input pin of the
macro at the top, or keep the top's wire to it below the kit's ratio for one
gate.

Clocks and timing
-----------------

``clk`` runs at 8.333 ns (120 MHz) and ``ring_clk`` at 37.037 ns (27 MHz) in
``func``, and both at 20 ns in ``shift``. The two are asynchronous. Each has
its own tree inside the block, and the top must treat each clock pin as a
sink with the insertion delay of the models, so that its own registers on
the block's ports are clocked at the block's registers' mean arrival.
Setup and hold arcs of the models count from the clock pin.

Insertion delay of the models (``func``, ``make views`` on release 1.5's
layout, run 53, ``scripts/view_summary.py``):

=========  ==================  ==================
corner     ``clk``             ``ring_clk``
=========  ==================  ==================
slow       1.804 to 2.159 ns   0.654 to 0.852 ns
typ        1.181 to 1.429 ns   0.427 to 0.557 ns
fast       0.814 to 1.011 ns   0.293 to 0.386 ns
=========  ==================  ==================

These figures carry no derate. With the sign-off's 5% derates the longest
is 2.306 ns at slow, with 0.256 ns of skew (``make check-clock``, run 53).
Release 1.4 had 2.294 ns with 0.273 ns of skew (run 46).

Since the inputs reach their first register early and its clock late, most
input setup arcs are negative and hold arcs are large. At the slow corner
the models give, with clock-to-output at the SDC's load on each port
(release 1.5, run 53):

======================  ===================  ===================  =================
ports                   setup                hold                 clock to output
======================  ===================  ===================  =================
``pix_in_*``            -1.154 to 1.027 ns   0.525 to 1.300 ns
``pix_in_ready``                                                  2.658 to 2.688 ns
``pix_out_ready``       0.941 to 1.010 ns    1.123 to 1.186 ns
``pix_out_*``                                                     2.539 to 3.204 ns
``ring_in_*``           0.354 to 2.765 ns    -0.452 to 0.159 ns
``ring_out_*``                                                    1.216 to 1.392 ns
``bist_*``              -1.217 to 0.715 ns   0.232 to 1.382 ns    2.396 to 3.274 ns
``scan_in``             -1.142 to 0.363 ns   -0.232 to 1.310 ns
``scan_out``                                                      1.480 to 3.535 ns
reset ports             -1.504 to -0.360 ns
======================  ===================  ===================  =================

The port budgets that the block was closed to are those of
``constraints/func.sdc``: 3.3 ns before the clock on the pixel inputs, 4.2 ns
after it on the pixel outputs, 45% of the port's clock period on the ring
and scan ports and 40% of ``clk`` on the BIST ports, all counted from the
mean clock arrival at the block's registers. Hold into the block assumes data that
changes no earlier than that arrival at the fast corner. The BIST inputs must arrive
between 0 and 40% of the period (3.333 ns) after the mean ``clk`` arrival,
so the memory test controller's clock may reach its launching registers no
earlier than that arrival less their shortest clock-to-port delay at fast,
and no later than 3.333 ns after it less their longest at slow.

Resets are asynchronous and released inside the block through two-flop
synchronizers. Their paths are bounded to one ``clk`` period, so the top
needs no timing between its reset source and ``clk``.

Test
----

Every flop of the block is a scan flop, in seven chains on ``clk`` and one
on ``ring_clk``. ``scan_en`` selects shift and also enables the block's clock
gates, and ``scan_mode`` holds BIST off and lets the reset ports reach the
registers directly. ``jsf_scan_chains.txt`` lists each chain's flops in
shift order, and the check finds every one of them in the netlist. The SRAMs are tested through the
``bist_*`` port, which reaches each macro's own BIST inputs.

Limits of the views
-------------------

* No top level was built with these views, so the LEF's pin access through
  the blocked layers, the antenna note above and the models' figures
  against flat timing of a top are untested.
* The views in ``views/`` are release 1.5's (run 53), whose layout
  sign-off passed (README). Its models contain its internal hold margin,
  0.080 ns at the fast corner in sign-off, and the top's own clock
  uncertainty applies on the ports alone. They are written from revision
  0.1.4 of the kit's cells, as sign-off read it; with revision 0.1.3 they
  differ by up to 0.126 ns (Liberty revision, above).
* The slow and fast SPEFs are scaled, not extracted with rules of their
  own.

Known limitations
-----------------

Release 1.5 first. Each line under Open items in *Revelstoke-JSF*
(``README.rst``) points to one of these.

* Sign-off's ``antenna`` check runs the flow's checker, which reads no
  metal or gate inside the SRAMs, and the kit's antenna deck counts a
  driver that only a higher metal joins as protection for the wires below
  it. Neither saw SRAM 2's ``A_ADDR[5]`` at a Metal2 ratio of 234.6 against
  200 in release 1.4 (run 47). ``make antenna-strict`` stands in: a copy of
  the kit's deck, edited at run time so that a diode or driver counts only
  from the metal that joins it, on the final GDS with the SRAMs' own wires.
  It finds no gate over the limit in release 1.5 (run 53) and four inputs
  over it in release 1.4 (``doc/plan.rst``, Antennas at the SRAMs). The
  block's own wires keep 10% below the checker's limits, and the copy read
  standard-cell gates up to 1.9% above the checker in run 48.
* The flow reads the clock of the channels' registers too early at fast.
  Those registers hang far down the H-tree nets, whose detailed routes have
  some 80 vias each, and the global routes show none of that resistance:
  in run 40 the flow read the worst hold path into channel 1 0.135 ns
  optimistic. The flow's constraints give the registers in the macro strip
  (1,082 in release 1.4's flow, run 45) 0.06 ns more hold uncertainty
  (``flow/strip_hold.tcl``), which stands in for the cause. Routing the H-tree nets with fewer layer
  changes was not tried.
* The ECO scripts (``make eco``) time on the platform's layer values, not
  on the flow's ``flow/layer_rc.tcl``. No repair round ran in releases 1.3
  and 1.4.
* The slew repair on the final global routes works 40% inside the limit,
  since sign-off reads long Metal5 nets over the SRAMs slower than the
  estimate (1.58 times on ``A_DIN[49]`` in run 36). In release 1.4's flow
  (run 45) its first pass added 472 buffers in 492 nets, and in run 39, with the same margins,
  565 of the stage's 745 new buffers drove SRAM pins. A better estimate
  would leave many of them out.

The items below are those of release 1.1 and of release 1.2's ECO. Those
on the ECO rounds, the flow's own slew and capacitance misses, the Metal5
shorts, the reset tree's root net and the ECO's routing do not apply to
the layouts of releases 1.3 and 1.4, which no round touched. Figures are from
run 24 (commit f612484, record *Release 1.1*, ``runs/release-1.1.rst``)
unless the item names another run. "The flow's layout" is run 24's layout
before the ECO, as sign-off's checks judged it in
``build/signoff-routing-base``.

* ECO rounds route the clock nets with a non-default rule whole, and a miss
  that the last round's routing makes stays. An ECO round that routes at all
  routes the 312 clock nets that carry a non-default rule whole
  (``doc/plan.rst``, Routing and ECO), since the router misreads their wires
  otherwise. With the in-place upsizing of run 20 (as in run 18), a round
  gave new wires to 407 nets, 175 of them clock nets, and moved hold at fast
  by 0.001 ns. Run 16's rounds, which added 36 and 53 cells, moved 12,394
  and 11,564 nets and made new small misses.

* Release 1.1 is signed off on Liberty revision 0.1.4 alone, and revision
  0.1.3 gives other margins. Every step that times the block reads one set
  of Liberty files, the kit's (standard cells at revision 0.1.4 and the
  SRAM's views beside them, ``doc/plan.rst``, Timing libraries): the flow,
  the ECO, the views and sign-off, which in release 1.0 read the flow
  platform's revision 0.1.3. ``make liberty-check`` compares the sets in CI.
  With revision 0.1.3, release 1.1's layout reads setup +0.340, +2.068 and
  +3.034 ns in ``func`` at slow, typ and fast, and hold +0.227, +0.119 and
  +0.052 ns in both modes (``make other-revision``, run 24). These figures
  are not signed off (Liberty revision, above). The views check failed on a
  model written from revision 0.1.3 (``make views-revision``, run 24).
  Release 1.0 was signed off on revision 0.1.3 (run 20), and with 0.1.4 its
  layout reads hold at fast -0.005 ns (record *Release 1.1*, What moved, and
  why).

* The BIST hold margin took setup at slow to +0.262 ns and clk insertion at
  slow to 2.641 ns (release 1.2: +0.241 ns and 2.622 ns, run 29). The new hold margin on the BIST inputs took setup at
  slow from +0.702 ns (release 1.0, run 20) to +0.262 ns, on
  ``bist_addr[6]`` into SRAM 0. Clock insertion of ``clk`` at slow rose from
  2.545 ns to 2.641 ns against the 2.7 ns limit (``make check-clock``),
  which leaves 0.059 ns to spare (record *Release 1.1*, What moved, and
  why). With the larger hold repair after the tree and the ECO's new cells,
  release 1.1 has 49,156 cells with signal pins and 1.025 mm2 of standard
  cells after the ECO, against 48,885 and 1.022 mm2 in release 1.0 (run 20).

* Hold at fast is +0.021 ns (release 1.2: +0.027 ns, run 29), and the
  flow's layout left 46 hold misses to the ECO. Release 1.1's worst hold at fast is the same in both modes, on a
  register path inside ``u_edge``. The flow's layout read hold at fast
  -0.066 ns and setup at slow +0.078 ns in ``func``, and the ECO repaired
  its 46 hold misses.

* The router can leave a net without wires unreported. In runs
  23 and 24 the second ECO round's routing left the port net ``scan_in[4]``
  without wires, and the router reported no violation. The ECO looks for
  such nets after each routing and routes again (``doc/plan.rst``, Routing
  and ECO), which routed the net in run 24, and stops if one is left. We did
  not find why the router leaves the net.

* The flow's own repair left slew and capacitance misses on its layout. The
  flow's layout of release 1.1 had 6 slew and 5 capacitance misses at slow
  in sign-off's checks (worst ``place21652`` at 431.1 fF against 300 fF),
  although the flow repairs capacitance to 45% inside the limit. The first
  ECO round upsized five drivers and buffered the one that no size covered
  (36 buffers in 29 nets, for 2 slew and 27 fanout violations, as
  repair_design counts fanout with the antenna diodes). The ECO layout has
  no electrical miss. We did not find why the repair after global routing
  left them.

* The flow's detailed routing ends with Metal5 shorts over the SRAM strip,
  which the ECO routes again. The router's own check reports them (release
  1.1: 6 markers on 3 net pairs after the antenna rounds). Sign-off's
  routing check on the flow's layout found one of those pairs as one Metal5
  short, and the ECO routed those two nets again.

* Sign-off lists two mutants as survivors that our own proofs show
  equivalent (``make proof``, abc pdr, each with a control that must fail).
  Sign-off's own prover decides neither.

  - ``!slot_last`` stuck at 1 in ``jsf_pixsched`` is proved equivalent
    from reset and from all-zero registers. The proof does not cover states
    before the first reset.
  - ``line_bottom_next`` stuck at 0 in ``jsf_ctrl`` changes the bottom-row
    flag only of a slot decided as a line ends. The proof shows, for every
    state, that such a slot is never the last of its line. That the block
    reads the flag only with the last flag of the same slot (``jsf_out``,
    the frame's last beat) rests on reading the RTL, not on the proof.

* The saturation branch of the line period counter is not covered. Beyond
  the longest supported line period of 65,535 cycles, virtual lines start
  early (``doc/plan.rst``, Frame start, frame end and settings). The
  saturation branch of the counter is not covered by sign-off's bench runs.

* The scan flush bench simulates no capture, nor the reset state. It
  checks chain lengths, data and order. Its self-test, the netlist with
  chain 3 one flop short, failed on chain 3 alone (run 24).

* No top level was built with the views. The LEF's pin access, the antenna
  note and the models against flat timing of a top are therefore untested
  (Limits of the views, above).

* Release 1.2's new registers load the reset tree's root net. Their reset
  pins read the net after the mux ``_52134_``, which went from 21.9 fF to
  250.9 fF, against the Liberty limit of 300 fF at slow, and recovery in
  ``shift`` at slow fell from +5.581 to +4.222 ns. Every reset path passes
  (``runs/release-1.2.rst``).

* An ECO routing moves some 14,000 nets' wires. The project's routine
  routes the changed nets, the nets over new cells and the 314 clock nets
  with a non-default rule, and the router moves many more: sign-off counted
  14,303 rerouted nets in release 1.2 (run 29). Holding every
  untouched net's wires (``make eco-count-hold`` at commit 413a569) ended
  with 6 Metal2 spacing violations after releasing 14 held nets
  (``runs/release-1.2.rst``).

* The frame count's bench cases have gaps. The falling step at ``w`` = 16
  and 17 is tested along rows only, since no vertical run reaches ``w`` = 17,
  and no new frame is sent across a reset or BIST. A count latched one
  cycle earlier than the patched RTL does is not observable, since the
  frame's last beat lies in a border row whose weights are 0; a hand-made
  mutant of that kind survived the bench in a scratch copy.

* ``make ci`` of release 1.2's commit 413a569 fails in its placement step,
  which ran under ``make -j`` and started the flow's synthesis steps out of
  order. Commit de6fd1b runs the placement in a make of its own.